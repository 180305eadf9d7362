#!/usr/bin/env python3
# ============================================================================
# eth_mutants.py : broken copies of the MAC for the testbench to catch
# ============================================================================
"""eth_mutants.py RTL_DIR OUT_DIR writes one folder per mutant under OUT_DIR."""
import os
import shutil
import sys

MUTANTS = {
    # commit pointer through a plain Gray synchronizer instead of the handshake
    "gray_pointer": ("fmi_frame_fifo.v",
                     """    fmi_cdc_handshake #(.WIDTH(ADDR_W + 1 + FRAME_W)) cross_write (
        .clk_src   (clk_wr),
        .rst_src   (global_wr),
        .src_valid (1'b1),
        .src_ready (),
        .src_data  ({committed_frames, committed_pointer}),
        .clk_dst   (clk_rd),
        .rst_dst   (global_rd),
        .dst_ready (1'b1),
        .dst_valid (),
        .dst_data  ({frames_seen, committed_seen})
    );""",
                     """    fmi_cdc_gray #(.WIDTH(ADDR_W + 1 + FRAME_W)) cross_write (
        .clk_src   (clk_wr),
        .rst_src   (global_wr),
        .count_src ({committed_frames, committed_pointer}),
        .clk_dst   (clk_rd),
        .rst_dst   (global_rd),
        .count_dst ({frames_seen, committed_seen})
    );"""),
    # IPv4 header checksum constant off by one
    "ip_checksum": ("fmi_eth_tx.v", "18'h0C511", "18'h0C512"),
    # frames discarded by a read-side reset counted one short
    "discard_count": ("fmi_frame_fifo.v",
                      "wire [FRAME_W-1:0] unread_frames = frames_seen - frames_read;",
                      "wire [FRAME_W-1:0] unread_frames = frames_seen - frames_read - 1'b1;"),
}


def main(rtl_dir, out_dir):
    for name, (file_name, old, new) in MUTANTS.items():
        target = os.path.join(out_dir, name)
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(rtl_dir, target)
        path = os.path.join(target, file_name)
        text = open(path).read()
        if text.count(old) != 1:
            sys.exit(f"eth_mutants: {name}: the line to change is not in {file_name}")
        open(path, "w").write(text.replace(old, new))
        print(f"eth_mutants: {name} written")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
