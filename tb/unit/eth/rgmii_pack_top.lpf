# ============================================================================
# rgmii_pack_top.lpf : bank 4 pins for the RGMII pack check
# ============================================================================
LOCATE COMP "osc"             SITE "W2";
LOCATE COMP "rgmii_rxc"       SITE "AA22";
LOCATE COMP "rgmii_rxd[0]"    SITE "AA23";
LOCATE COMP "rgmii_rxd[1]"    SITE "AA24";
LOCATE COMP "rgmii_rxd[2]"    SITE "AA25";
LOCATE COMP "rgmii_rxd[3]"    SITE "AA26";
LOCATE COMP "rgmii_rx_ctl"    SITE "AB24";
LOCATE COMP "rgmii_txc"       SITE "AB25";
LOCATE COMP "rgmii_txd[0]"    SITE "AB26";
LOCATE COMP "rgmii_txd[1]"    SITE "AC26";
LOCATE COMP "rgmii_txd[2]"    SITE "AD25";
LOCATE COMP "rgmii_txd[3]"    SITE "AD26";
LOCATE COMP "rgmii_tx_ctl"    SITE "AE25";

IOBUF PORT "osc"          IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txc"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25;
