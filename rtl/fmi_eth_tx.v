// ============================================================================
// fmi_eth_tx.v : transmit arbitration, IPv4/UDP and ARP framing
// ============================================================================
module fmi_eth_tx (
    input  wire        clk_tx,
    input  wire        rst_tx,

    // queued frames, prefix word first
    input  wire [32:0] core_data,
    input  wire        core_valid,
    output wire        core_ready,
    output wire        core_done,
    input  wire [32:0] ctrl_data,
    input  wire        ctrl_valid,
    output wire        ctrl_ready,
    output wire        ctrl_done,

    // ARP request to answer
    input  wire        arp_valid,
    output wire        arp_ready,
    input  wire [79:0] arp_data,

    // addresses
    input  wire [47:0] cfg_mac,
    input  wire [31:0] cfg_ip,
    input  wire [15:0] cfg_port,
    input  wire [47:0] peer_mac,
    input  wire [31:0] peer_ip,
    input  wire [15:0] peer_port,
    input  wire        peer_valid,
    input  wire        link_up,

    // byte stream to the pins
    output reg  [7:0]  tx_byte,
    output reg         tx_en,

    // events
    output reg         ev_frame,
    output reg         ev_drop_link
);
    localparam [2:0] IDLE     = 3'd0,
                     DROP     = 3'd1,
                     PREPARE  = 3'd2,
                     PREAMBLE = 3'd3,
                     HEADER   = 3'd4,
                     PAYLOAD  = 3'd5,
                     PAD      = 3'd6,
                     FCS      = 3'd7;

    localparam [3:0] GAP_BYTES = 4'd12;

    reg  [2:0]   state;
    reg  [5:0]   index;
    reg  [10:0]  frame_bytes;
    reg  [3:0]   gap;
    reg          from_ctrl;
    reg          prefer_ctrl;
    reg          sending_arp;
    reg  [8:0]   words_left;
    reg  [8:0]   words;
    reg  [15:0]  ident;
    reg  [335:0] header;
    reg  [31:0]  word;
    reg  [31:0]  crc;
    reg  [31:0]  fcs;
    wire [31:0]  crc_next;

    // pending ARP reply
    reg          arp_pending;
    reg  [47:0]  arp_mac;
    reg  [31:0]  arp_ip;

    assign arp_ready = !arp_pending && !rst_tx;

    always @(posedge clk_tx)
        if (rst_tx) begin
            arp_pending <= 1'b0;
        end else if (arp_valid) begin
            arp_pending <= 1'b1;
            arp_mac     <= arp_data[79:32];
            arp_ip      <= arp_data[31:0];
        end else if (state == IDLE && arp_pending) begin
            arp_pending <= 1'b0;
        end

    // ------------------------------------------------------------------
    // Source choice
    // ------------------------------------------------------------------
    wire choose_arp  = state == IDLE && arp_pending;
    wire choose_ctrl = state == IDLE && !arp_pending && ctrl_valid && (prefer_ctrl || !core_valid);
    wire choose_core = state == IDLE && !arp_pending && core_valid && !(prefer_ctrl && ctrl_valid);
    wire [8:0]  chosen = choose_ctrl ? ctrl_data[8:0] : core_data[8:0];
    wire [32:0] source_data = from_ctrl ? ctrl_data : core_data;
    wire        source_valid = from_ctrl ? ctrl_valid : core_valid;

    // Word takes are decided a cycle ahead, so the FIFO read enable does not
    // depend on the byte counters.
    reg take_first;
    reg take_next;

    always @(posedge clk_tx)
        if (rst_tx) begin
            take_first <= 1'b0;
            take_next  <= 1'b0;
        end else begin
            take_first <= state == HEADER && index == 6'd40 && !sending_arp;
            take_next  <= state == PAYLOAD && index[1:0] == 2'd2 && words_left != 9'd0;
        end

    wire take_word = (state == DROP && source_valid) || take_first || take_next;

    assign core_ready = !rst_tx && (choose_core || (take_word && !from_ctrl));
    assign ctrl_ready = !rst_tx && (choose_ctrl || (take_word && from_ctrl));

    // frame released, sent whole or dropped, reported one cycle later
    reg frame_done;

    always @(posedge clk_tx)
        frame_done <= !rst_tx && ((state == FCS && index[1:0] == 2'd3 && !sending_arp)
                               || (state == DROP && source_valid && source_data[32]));

    assign core_done = frame_done && !from_ctrl;
    assign ctrl_done = frame_done && from_ctrl;

    // ------------------------------------------------------------------
    // IPv4 header checksum
    // ------------------------------------------------------------------
    reg  [17:0] sum_fixed;
    reg  [17:0] sum_address;
    reg  [18:0] sum_total;
    reg  [16:0] sum_folded;
    reg  [15:0] checksum;
    wire [15:0] ip_length  = {5'd0, words, 2'b00} + 16'd28;
    wire [15:0] udp_length = {5'd0, words, 2'b00} + 16'd8;

    always @(posedge clk_tx) begin
        sum_fixed   <= 18'h0C511 + {2'd0, ip_length} + {2'd0, ident};
        sum_address <= {2'd0, cfg_ip[31:16]} + {2'd0, cfg_ip[15:0]}
                     + {2'd0, peer_ip[31:16]} + {2'd0, peer_ip[15:0]};
        sum_total   <= {1'b0, sum_fixed} + {1'b0, sum_address};
        sum_folded  <= {1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]};
        checksum    <= ~(sum_folded[15:0] + {15'd0, sum_folded[16]});
    end

    // ------------------------------------------------------------------
    // Byte sequencer
    // ------------------------------------------------------------------
    reg [7:0] next_byte;
    always @(*)
        case (state)
            PREAMBLE: next_byte = index[2:0] == 3'd7 ? 8'hD5 : 8'h55;
            HEADER:   next_byte = header[335:328];
            PAYLOAD:  next_byte = word[31:24];
            FCS:      next_byte = fcs[7:0];
            default:  next_byte = 8'h00;
        endcase

    fmi_crc32 crc_step (
        .crc_in  (crc),
        .data    (next_byte),
        .crc_out (crc_next)
    );

    wire body_ends = frame_bytes >= 11'd59;

    // header register, loaded during the preamble
    reg header_load;
    reg header_move;

    always @(posedge clk_tx)
        if (header_load) begin
            if (sending_arp)
                header <= {arp_mac, cfg_mac, 16'h0806,
                           16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                           cfg_mac, cfg_ip, arp_mac, arp_ip};
            else
                header <= {peer_mac, cfg_mac, 16'h0800,
                           8'h45, 8'h00, ip_length, ident, 16'h4000,
                           8'd64, 8'd17, checksum, cfg_ip, peer_ip,
                           cfg_port, peer_port, udp_length, 16'h0000};
        end else if (header_move) begin
            header <= {header[327:0], 8'h00};
        end

    always @(posedge clk_tx)
        if (rst_tx) begin
            state        <= IDLE;
            tx_en        <= 1'b0;
            tx_byte      <= 8'h00;
            gap          <= 4'd0;
            index        <= 6'd0;
            ident        <= 16'd0;
            from_ctrl    <= 1'b0;
            prefer_ctrl  <= 1'b0;
            sending_arp  <= 1'b0;
            header_load  <= 1'b0;
            header_move  <= 1'b0;
            ev_frame     <= 1'b0;
            ev_drop_link <= 1'b0;
        end else begin
            tx_en        <= state == PREAMBLE || state == HEADER || state == PAYLOAD
                         || state == PAD || state == FCS;
            tx_byte      <= next_byte;
            ev_frame     <= 1'b0;
            ev_drop_link <= 1'b0;
            if (gap != 4'd0)
                gap <= gap - 1'b1;
            index <= index + 1'b1;

            case (state)
                IDLE: begin
                    index <= 6'd0;
                    if (choose_arp || choose_ctrl || choose_core) begin
                        sending_arp <= choose_arp;
                        from_ctrl   <= choose_ctrl;
                        prefer_ctrl <= choose_core;
                        words       <= chosen[8:0];
                        words_left  <= chosen[8:0];
                        if (!link_up || (!choose_arp && !peer_valid)) begin
                            state        <= choose_arp ? IDLE : DROP;
                            ev_drop_link <= choose_arp;
                        end else begin
                            state <= PREPARE;
                        end
                    end
                end

                DROP:
                    if (source_valid && source_data[32]) begin
                        state        <= IDLE;
                        ev_drop_link <= 1'b1;
                    end

                PREPARE:
                    if (index == 6'd5 && gap == 4'd0) begin
                        state       <= PREAMBLE;
                        index       <= 6'd0;
                        header_load <= 1'b1;
                    end else if (index == 6'd5) begin
                        index <= index;
                    end

                PREAMBLE: begin
                    crc         <= 32'hFFFFFFFF;
                    frame_bytes <= 11'd0;
                    header_load <= 1'b0;
                    if (index[2:0] == 3'd7) begin
                        state       <= HEADER;
                        index       <= 6'd0;
                        header_move <= 1'b1;
                    end
                end

                HEADER: begin
                    crc         <= crc_next;
                    frame_bytes <= frame_bytes + 1'b1;
                    if (index == 6'd41) begin
                        header_move <= 1'b0;
                        index <= 6'd0;
                        if (sending_arp) begin
                            state <= PAD;
                        end else begin
                            state      <= PAYLOAD;
                            word       <= source_data[31:0];
                            words_left <= words_left - 1'b1;
                        end
                    end
                end

                PAYLOAD: begin
                    crc         <= crc_next;
                    frame_bytes <= frame_bytes + 1'b1;
                    word        <= {word[23:0], 8'h00};
                    if (index[1:0] == 2'd3) begin
                        if (words_left != 9'd0) begin
                            word       <= source_data[31:0];
                            words_left <= words_left - 1'b1;
                        end else if (body_ends) begin
                            state <= FCS;
                            fcs   <= ~crc_next;
                            index <= 6'd0;
                        end else begin
                            state <= PAD;
                        end
                    end
                end

                PAD: begin
                    crc         <= crc_next;
                    frame_bytes <= frame_bytes + 1'b1;
                    if (body_ends) begin
                        state <= FCS;
                        fcs   <= ~crc_next;
                        index <= 6'd0;
                    end
                end

                default: begin
                    fcs <= {8'h00, fcs[31:8]};
                    if (index[1:0] == 2'd3) begin
                        state    <= IDLE;
                        gap      <= GAP_BYTES;
                        ev_frame <= 1'b1;
                        if (!sending_arp)
                            ident <= ident + 1'b1;
                    end
                end
            endcase
        end
endmodule
