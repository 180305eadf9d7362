// ============================================================================
// fmi_eth_rx.v : receive frame checks, classification and FIFO writes
// ============================================================================
`include "fmi_defs.vh"

module fmi_eth_rx (
    input  wire        clk_rx,
    input  wire        rst_rx,
    input  wire        global_rx,

    input  wire [7:0]  rx_byte,
    input  wire        rx_dv,
    input  wire        rx_er,

    input  wire [47:0] cfg_mac,
    input  wire [31:0] cfg_ip,
    input  wire [15:0] cfg_port,

    // frame FIFO writes
    output reg  [32:0] wr_data,
    output reg         core_wr_en,
    output reg         ctrl_wr_en,
    input  wire        core_space,
    input  wire        ctrl_space,
    output reg         core_commit,
    output reg         ctrl_commit,
    output reg         wr_abort,

    // learned peer
    output reg  [47:0] peer_mac,
    output reg  [31:0] peer_ip,
    output reg  [15:0] peer_port,
    output reg         peer_valid,

    // ARP request to answer
    output reg         arp_valid,
    input  wire        arp_ready,
    output reg  [79:0] arp_data,

    // events
    output reg         ev_frame,
    output reg         ev_crc_error,
    output reg         ev_drop_fifo,
    output reg         ev_drop_other
);
    localparam [1:0] IDLE     = 2'd0,
                     PREAMBLE = 2'd1,
                     DATA     = 2'd2,
                     SKIP     = 2'd3;

    localparam [1:0] TO_NONE = 2'd0,
                     TO_CORE = 2'd1,
                     TO_CTRL = 2'd2;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    // type routing, decoded on the way in
    reg [1:0] byte_route;
    always @(*)
        case (rx_byte)
            `FMI_T_LOAD_LINES, `FMI_T_LOAD_JUMP, `FMI_T_LOAD_SUPER,
            `FMI_T_LOAD_CLOSE, `FMI_T_READ_BATCH:                   byte_route = TO_CORE;
            `FMI_T_REG_READ, `FMI_T_REG_WRITE, `FMI_T_FLASH:        byte_route = TO_CTRL;
            default:                                                byte_route = TO_NONE;
        endcase

    // input stage with byte flags
    reg  [7:0]  data;
    reg         valid;
    reg         error;
    reg         is_sfd;
    reg         is_preamble;
    reg  [1:0]  route;

    always @(posedge clk_rx) begin
        data        <= rx_byte;
        valid       <= rx_dv;
        error       <= rx_er;
        is_sfd      <= rx_byte == 8'hD5;
        is_preamble <= rx_byte == 8'h55;
        route       <= byte_route;
    end

    // Both resets act one cycle late here. The FIFOs take them directly.
    reg held;

    always @(posedge clk_rx)
        held <= rst_rx || global_rx;

    reg  [1:0]  state;
    reg  [10:0] count;
    reg  [43:0] position;   // one-hot count over the header bytes
    reg  [47:0] recent;
    reg  [31:0] crc;
    wire [31:0] crc_next;

    fmi_crc32 crc_step (
        .crc_in  (crc),
        .data    (data),
        .crc_out (crc_next)
    );

    // header flags
    reg        error_seen;
    reg        mac_unicast;
    reg        mac_broadcast;
    reg        is_ipv4;
    reg        is_arp;
    reg        version_ok;
    reg        fragment_ok;
    reg        protocol_ok;
    reg        address_ok;
    reg        port_ok;
    reg        length_ok;
    reg        checksum_ok;
    reg        fields_ok;
    reg [5:0]  mac_bytes;
    reg [5:0]  broadcast_bytes;
    reg [5:0]  ip_bytes;
    reg        arp_head_ok;
    reg        arp_fields_ok;
    reg        arp_target_ok;
    reg [15:0] ip_length;
    reg [15:0] ip_payload;
    reg        length_same;
    reg [15:0] udp_length;
    reg [19:0] sum;
    reg [16:0] sum_folded;
    reg        in_ip_header;
    reg [47:0] source_mac;
    reg [31:0] source_ip;
    reg [15:0] source_port;
    reg [47:0] arp_sender_mac;
    reg [31:0] arp_sender_ip;

    // payload
    reg [1:0]  destination;
    reg        in_payload;
    reg        payload_done;
    reg        overflow;
    reg [10:0] payload_end;
    reg [10:0] payload_last;
    reg        last_word;    // count equals payload_end
    reg [10:0] minimum_count;

    wire data_byte  = state == DATA && valid;
    wire frame_end  = state == DATA && !valid;
    wire start      = valid && is_sfd && (state == IDLE || state == PREAMBLE);
    wire header_ok  = fields_ok && length_ok && length_same;

    wire word_end  = in_payload && count[1:0] == 2'b01;
    wire to_core   = destination == TO_CORE;
    wire to_ctrl   = destination == TO_CTRL;
    wire has_space = to_core ? core_space : ctrl_space;

    // ------------------------------------------------------------------
    // Byte state machine
    // ------------------------------------------------------------------
    always @(posedge clk_rx)
        if (held) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE, PREAMBLE:
                    if (!valid)           state <= IDLE;
                    else if (is_sfd)      state <= DATA;
                    else if (is_preamble) state <= PREAMBLE;
                    else                  state <= SKIP;
                DATA:
                    if (!valid) state <= IDLE;
                default:
                    if (!valid) state <= IDLE;
            endcase
        end

    // ------------------------------------------------------------------
    // Field capture and checks
    // ------------------------------------------------------------------
    always @(posedge clk_rx)
        if (start) begin
            count        <= 11'd0;
            position     <= 44'd1;
            crc          <= 32'hFFFFFFFF;
            error_seen   <= 1'b0;
            in_ip_header <= 1'b0;
            sum          <= 20'd0;
            destination  <= TO_NONE;
            in_payload   <= 1'b0;
            payload_done <= 1'b0;
            overflow     <= 1'b0;
            last_word    <= 1'b0;
        end else if (data_byte) begin
            if (count != 11'h7FF)
                count <= count + 1'b1;
            last_word <= count == payload_last;
            position <= {position[42:0], 1'b0};
            crc <= crc_next;
            if (error)
                error_seen <= 1'b1;
            if (in_ip_header && count[0])
                sum <= sum + {4'd0, recent[7:0], data};
            if (position[14])
                in_ip_header <= 1'b1;
            if (position[34])
                in_ip_header <= 1'b0;
            if (position[42] && header_ok && route != TO_NONE) begin
                destination <= route;
                in_payload  <= 1'b1;
            end
            if (word_end) begin
                if (last_word) begin
                    in_payload   <= 1'b0;
                    payload_done <= 1'b1;
                end
                if (!has_space)
                    overflow <= 1'b1;
            end
        end

    // per-byte matches, combined one byte later
    function [5:0] bytes_equal;
        input [47:0] a;
        input [47:0] b;
        integer i;
        begin
            for (i = 0; i < 6; i = i + 1)
                bytes_equal[i] = a[8*i +: 8] == b[8*i +: 8];
        end
    endfunction

    // Fields are captured only while a frame is being received, so they
    // need no start condition. Address comparisons take two bytes, one for
    // the byte matches and one to combine them.
    always @(posedge clk_rx)
        if (data_byte) begin
            recent <= {recent[39:0], data};
            if (position[6]) begin
                mac_bytes       <= bytes_equal(recent, cfg_mac);
                broadcast_bytes <= bytes_equal(recent, 48'hFFFF_FFFF_FFFF);
            end
            if (position[7]) begin
                mac_unicast   <= &mac_bytes;
                mac_broadcast <= &broadcast_bytes;
            end
            if (position[12])
                source_mac <= recent;
            if (position[14]) begin
                is_ipv4 <= recent[15:0] == 16'h0800;
                is_arp  <= recent[15:0] == 16'h0806;
            end
            if (position[16]) begin
                version_ok  <= recent[15:8] == 8'h45;
                arp_head_ok <= recent[15:0] == 16'h0001;
            end
            if (position[18])
                ip_length <= recent[15:0];
            if (position[22]) begin
                fragment_ok   <= recent[13:0] == 14'd0;
                arp_fields_ok <= recent == 48'h0800_0604_0001;
            end
            if (position[24])
                protocol_ok <= recent[7:0] == 8'd17;
            if (position[28])
                arp_sender_mac <= recent;
            if (position[30])
                source_ip <= recent[31:0];
            if (position[32])
                arp_sender_ip <= recent[31:0];
            if (position[34] || position[42])
                ip_bytes <= bytes_equal({16'd0, recent[31:0]}, {16'd0, cfg_ip});
            if (position[35]) begin
                address_ok <= &ip_bytes;
                sum_folded <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
            end
            if (position[36]) begin
                source_port <= recent[15:0];
                checksum_ok <= sum_folded[15:0] + {15'd0, sum_folded[16]} == 16'hFFFF;
            end
            if (position[38])
                port_ok <= recent[15:0] == cfg_port;
            if (position[40])
                udp_length <= recent[15:0];
            if (position[20])
                ip_payload <= ip_length - 16'd20;
            if (position[41]) begin
                length_ok   <= udp_length >= 16'd16 && udp_length <= 16'd1480
                            && udp_length[1:0] == 2'b00;
                length_same <= ip_payload == udp_length;
                fields_ok   <= mac_unicast && is_ipv4 && version_ok && fragment_ok && protocol_ok
                            && address_ok && port_ok && checksum_ok;
                payload_end  <= udp_length[10:0] + 11'd33;
                payload_last <= udp_length[10:0] + 11'd32;
            end
            if (position[42])
                minimum_count <= payload_end + 11'd5;
            if (position[43])
                arp_target_ok <= &ip_bytes;
        end

    // ------------------------------------------------------------------
    // FIFO writes
    // ------------------------------------------------------------------
    always @(posedge clk_rx) begin
        wr_data    <= {last_word, recent[23:0], data};
        core_wr_en <= data_byte && word_end && to_core && core_space && !overflow && !held;
        ctrl_wr_en <= data_byte && word_end && to_ctrl && ctrl_space && !overflow && !held;
    end

    // ------------------------------------------------------------------
    // Frame verdict
    // ------------------------------------------------------------------
    // Judged in two steps after the frame ends, the comparisons first and
    // their outcome next. Nothing they depend on changes before the next SFD.
    reg size_ok;
    reg judging;

    reg arp_ok;
    reg udp_ok;
    reg crc_good;

    always @(posedge clk_rx) begin
        crc_good <= crc == CRC_RESIDUE && !error_seen;
        size_ok  <= count >= 11'd64 && count <= 11'd1518;
        udp_ok   <= destination != TO_NONE && payload_done && count >= minimum_count;
        arp_ok   <= (mac_broadcast || mac_unicast) && is_arp && arp_head_ok
                 && arp_fields_ok && arp_target_ok;
        judging  <= frame_end;
    end

    reg judged;
    reg judged_deliver;
    reg judged_answer;
    reg judged_crc_error;
    reg judged_drop_fifo;
    reg judged_drop_other;

    always @(posedge clk_rx) begin
        judged            <= judging;
        judged_deliver    <= crc_good && size_ok && !arp_ok && udp_ok && !overflow;
        judged_answer     <= crc_good && size_ok && arp_ok;
        judged_crc_error  <= !crc_good;
        judged_drop_fifo  <= crc_good && size_ok && !arp_ok && udp_ok && overflow;
        judged_drop_other <= crc_good && !(size_ok && (arp_ok || udp_ok));
    end

    wire verdict = judged && !held;
    wire deliver = verdict && judged_deliver;
    wire answer  = verdict && judged_answer;
    reg  learn;

    always @(posedge clk_rx)
        if (held) begin
            core_commit   <= 1'b0;
            ctrl_commit   <= 1'b0;
            wr_abort      <= 1'b0;
            arp_valid     <= 1'b0;
            learn         <= 1'b0;
            ev_frame      <= 1'b0;
            ev_crc_error  <= 1'b0;
            ev_drop_fifo  <= 1'b0;
            ev_drop_other <= 1'b0;
        end else begin
            core_commit   <= deliver && to_core;
            ctrl_commit   <= deliver && to_ctrl;
            wr_abort      <= verdict && !judged_deliver;
            arp_valid     <= answer && arp_ready;
            learn         <= deliver;
            ev_frame      <= deliver || answer;
            ev_crc_error  <= verdict && judged_crc_error;
            ev_drop_fifo  <= verdict && judged_drop_fifo;
            ev_drop_other <= verdict && judged_drop_other;
        end

    always @(posedge clk_rx)
        if (answer)
            arp_data <= {arp_sender_mac, arp_sender_ip};

    // learned peer, kept through an rx reset
    always @(posedge clk_rx)
        if (global_rx) begin
            peer_mac   <= 48'd0;
            peer_ip    <= 32'd0;
            peer_port  <= 16'd0;
            peer_valid <= 1'b0;
        end else if (learn) begin
            peer_mac   <= source_mac;
            peer_ip    <= source_ip;
            peer_port  <= source_port;
            peer_valid <= 1'b1;
        end
endmodule
