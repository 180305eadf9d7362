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
    // one-hot state, bit positions
    localparam IDLE     = 0,
               DROP     = 1,
               PREPARE  = 2,
               PREAMBLE = 3,
               HEADER   = 4,
               PAYLOAD  = 5,
               PAD      = 6,
               FCS      = 7;

    localparam [7:0] ONE       = 8'd1;
    localparam [3:0] GAP_BYTES = 4'd12;

    reg  [7:0]   state;
    reg  [5:0]   index;
    reg  [10:0]  frame_bytes;
    reg          body_ends;
    reg  [3:0]   gap;
    reg          from_ctrl;
    reg          prefer_ctrl;
    reg          sending_arp;
    reg  [8:0]   words_left;
    reg          words_done;
    reg  [8:0]   words;
    reg  [15:0]  ident;
    reg  [335:0] header;
    reg  [31:0]  crc;
    reg          prepare_go;
    reg          preamble_last;
    reg          header_last;
    reg          fcs_last;
    reg          drop_tail;
    reg          body;
    wire [31:0]  crc_next;

    // pending ARP reply
    reg          arp_pending;
    reg  [47:0]  arp_mac;
    reg  [31:0]  arp_ip;

    // fmi_eth gates this with the tx reset. The global reset holds the ARP
    // crossing itself, so it stays off this path.
    assign arp_ready = !arp_pending;

    always @(posedge clk_tx)
        if (rst_tx)
            arp_pending <= 1'b0;
        else if (arp_valid)
            arp_pending <= 1'b1;
        else if (state[IDLE] && arp_pending)
            arp_pending <= 1'b0;

    // The address registers have no reset term in their enable. A request
    // met by a reset is dropped with arp_pending, and the next one reloads
    // them before they are sent.
    always @(posedge clk_tx)
        if (arp_valid) begin
            arp_mac <= arp_data[79:32];
            arp_ip  <= arp_data[31:0];
        end

    // ------------------------------------------------------------------
    // Source choice
    // ------------------------------------------------------------------
    // The source to serve next is picked a cycle ahead from the next ARP
    // flag and from queue words that are not being taken, so a frame start
    // decodes IDLE and one register. A picked prefix word is still waiting
    // when IDLE acts on it. Both prefix words are registered and chosen
    // after the register, so the queue valid flags reach only the picks.
    reg        pick_arp;
    reg        pick_ctrl;
    reg        pick_core;
    reg        pick_any;
    reg  [8:0] ctrl_words;
    reg  [8:0] core_words;
    reg        ctrl_empty;
    reg        core_empty;
    wire       waiting_ctrl = ctrl_valid && !ctrl_ready;
    wire       waiting_core = core_valid && !core_ready;
    wire       prefer_next  = waiting_ctrl && (prefer_ctrl || !waiting_core);
    wire       arp_next     = arp_valid || (arp_pending && !state[IDLE]);

    always @(posedge clk_tx)
        if (rst_tx) begin
            pick_arp  <= 1'b0;
            pick_ctrl <= 1'b0;
            pick_core <= 1'b0;
            pick_any  <= 1'b0;
        end else begin
            pick_arp  <= arp_next;
            pick_ctrl <= !arp_next && prefer_next;
            pick_core <= !arp_next && waiting_core && !(prefer_ctrl && waiting_ctrl);
            pick_any  <= arp_next || waiting_ctrl || waiting_core;
        end

    always @(posedge clk_tx) begin
        ctrl_words <= ctrl_data[8:0];
        core_words <= core_data[8:0];
        ctrl_empty <= ctrl_data[8:0] == 9'd0;
        core_empty <= core_data[8:0] == 9'd0;
    end

    wire choose_arp  = state[IDLE] && pick_arp;
    wire choose_ctrl = state[IDLE] && pick_ctrl;
    wire choose_core = state[IDLE] && pick_core;
    wire choose_udp  = choose_ctrl || choose_core;
    wire choose_any  = state[IDLE] && pick_any;
    wire can_send    = link_up && (choose_arp || peer_valid);
    wire [32:0] source_data = from_ctrl ? ctrl_data : core_data;
    wire        source_valid = from_ctrl ? ctrl_valid : core_valid;

    // DROP takes a word every other cycle and notes a last word in a
    // register, so neither the ready nor the state enables wait on the queue
    // outputs. It is left the cycle after the note.
    reg  take_core;
    reg  take_ctrl;
    wire taking = take_core || take_ctrl;

    always @(posedge clk_tx)
        drop_tail <= !rst_tx && state[DROP] && taking && source_valid && source_data[32];

    // Queue reads are registered one cycle ahead, the prefix word's too, so
    // the queue read enable depends neither on the queue outputs nor on the
    // byte counters. A take always meets a valid word except in DROP.
    // The header and payload takes and the payload end are decoded from
    // index a cycle early. HEADER steps index by one, PAYLOAD starts at zero
    // and leaves only when index[1:0] is 3, and word_load is low in the
    // cycle of each decode, so words_done is the same in both cycles.
    reg header_take;
    reg payload_take;
    reg payload_end;

    always @(posedge clk_tx) begin
        header_take  <= !rst_tx && state[HEADER] && index == 6'd39 && !sending_arp;
        payload_take <= !rst_tx && state[PAYLOAD] && index[1:0] == 2'd1 && !words_done;
        payload_end  <= !rst_tx && state[PAYLOAD] && index[1:0] == 2'd2 && words_done;
    end

    wire take_ahead = choose_udp
                   || (state[DROP] && !taking && !drop_tail)
                   || header_take
                   || payload_take;
    wire ctrl_ahead = choose_udp ? choose_ctrl : from_ctrl;

    always @(posedge clk_tx)
        if (rst_tx) begin
            take_core <= 1'b0;
            take_ctrl <= 1'b0;
        end else begin
            take_core <= take_ahead && !ctrl_ahead;
            take_ctrl <= take_ahead && ctrl_ahead;
        end

    // No reset term here. A word taken in the first reset cycle is dropped
    // when the queue read side takes the same reset one cycle later.
    assign core_ready = take_core;
    assign ctrl_ready = take_ctrl;

    // frame released, sent whole or dropped, reported one cycle later
    reg frame_done;

    always @(posedge clk_tx)
        frame_done <= !rst_tx && ((fcs_last && !sending_arp) || drop_tail);

    assign core_done = frame_done && !from_ctrl;
    assign ctrl_done = frame_done && from_ctrl;

    // ------------------------------------------------------------------
    // IPv4 header checksum
    // ------------------------------------------------------------------
    // One adder per stage. The header is loaded seven or more cycles after
    // words or ident changes, and the checksum follows them in five.
    reg  [15:0] ip_length;
    reg  [15:0] udp_length;
    reg  [17:0] sum_ident;
    reg  [16:0] sum_source;
    reg  [16:0] sum_peer;
    reg  [17:0] sum_fixed;
    reg  [17:0] sum_address;
    reg  [18:0] sum_total;
    reg  [16:0] sum_folded;
    reg  [15:0] checksum;

    always @(posedge clk_tx) begin
        ip_length   <= {5'd0, words, 2'b00} + 16'd28;
        udp_length  <= {5'd0, words, 2'b00} + 16'd8;
        sum_ident   <= 18'h0C511 + {2'd0, ident};
        sum_source  <= {1'b0, cfg_ip[31:16]} + {1'b0, cfg_ip[15:0]};
        sum_peer    <= {1'b0, peer_ip[31:16]} + {1'b0, peer_ip[15:0]};
        sum_fixed   <= sum_ident + {2'd0, ip_length};
        sum_address <= {1'b0, sum_source} + {1'b0, sum_peer};
        sum_total   <= {1'b0, sum_fixed} + {1'b0, sum_address};
        sum_folded  <= {1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]};
        checksum    <= ~(sum_folded[15:0] + {15'd0, sum_folded[16]});
    end

    // ------------------------------------------------------------------
    // Byte sequencer
    // ------------------------------------------------------------------
    // The header register also carries the payload words in its top 32 bits
    // and shifts in zeros for the padding, so the CRC takes its byte from a
    // register and not from a multiplexer. A word is loaded only when one
    // byte is left, so the bits below it are already zero.
    wire [7:0] body_byte = header[335:328];
    wire [7:0] next_byte = ({8{state[PREAMBLE]}} & (preamble_last ? 8'hD5 : 8'h55))
                         | ({8{body}} & body_byte)
                         | ({8{state[FCS]}} & ~crc[8*index[1:0] +: 8]);

    fmi_crc32 crc_step (
        .crc_in  (crc),
        .data    (body_byte),
        .crc_out (crc_next)
    );

    // header and payload register, the header loaded during the preamble
    reg header_load;
    reg word_load;

    // HEADER, PAYLOAD or PAD, registered from the state steps below
    always @(posedge clk_tx)
        body <= !rst_tx && ((state[PREAMBLE] && preamble_last)
                         || state[HEADER]
                         || (state[PAYLOAD] && !(payload_end && body_ends))
                         || (state[PAD] && !body_ends));

    always @(posedge clk_tx)
        word_load <= !rst_tx && (header_take || payload_take);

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
        end else if (body) begin
            header <= {header[327:0], 8'h00};
            if (word_load)
                header[335:304] <= source_data[31:0];
        end

    // payload words still to load
    always @(posedge clk_tx)
        if (choose_any) begin
            words_left <= pick_ctrl ? ctrl_words : core_words;
            words_done <= pick_ctrl ? ctrl_empty : core_empty;
        end else if (word_load) begin
            words_left <= words_left - 1'b1;
            words_done <= words_left == 9'd1;
        end

    // body length, 59 bytes or more once body_ends is set
    always @(posedge clk_tx)
        if (state[PREAMBLE]) begin
            frame_bytes <= 11'd0;
            body_ends   <= 1'b0;
        end else if (body) begin
            frame_bytes <= frame_bytes + 1'b1;
            if (frame_bytes == 11'd58)
                body_ends <= 1'b1;
        end

    // The CRC register holds the final CRC through FCS, which sends it
    // byte by byte, so the FCS needs no register of its own.
    always @(posedge clk_tx)
        if (state[PREAMBLE])
            crc <= 32'hFFFFFFFF;
        else if (body)
            crc <= crc_next;

    // Step ends, registered a cycle ahead. PREPARE counts index up to 5 and
    // holds it there until the gap has passed.
    always @(posedge clk_tx) begin
        prepare_go    <= state[PREPARE] && (index == 6'd4 || index == 6'd5) && gap[3:1] == 3'd0;
        preamble_last <= state[PREAMBLE] && index[2:0] == 3'd6;
        header_last   <= state[HEADER] && index == 6'd40;
        fcs_last      <= state[FCS] && index[1:0] == 2'd2;
    end

    // frame choice
    always @(posedge clk_tx)
        if (rst_tx) begin
            from_ctrl   <= 1'b0;
            prefer_ctrl <= 1'b0;
            sending_arp <= 1'b0;
        end else if (choose_any) begin
            sending_arp <= choose_arp;
            from_ctrl   <= choose_ctrl;
            prefer_ctrl <= choose_core;
        end

    // Loaded without a reset term, like arp_mac. Every frame start loads it
    // again before the header takes it.
    always @(posedge clk_tx)
        if (choose_any)
            words <= pick_ctrl ? ctrl_words : core_words;

    // frame end, gap and identification
    always @(posedge clk_tx)
        if (rst_tx) begin
            gap      <= 4'd0;
            ident    <= 16'd0;
            ev_frame <= 1'b0;
        end else begin
            ev_frame <= fcs_last;
            if (fcs_last)
                gap <= GAP_BYTES;
            else if (gap != 4'd0)
                gap <= gap - 1'b1;
            if (fcs_last && !sending_arp)
                ident <= ident + 1'b1;
        end

    always @(posedge clk_tx)
        if (rst_tx) begin
            state        <= ONE << IDLE;
            tx_en        <= 1'b0;
            tx_byte      <= 8'h00;
            index        <= 6'd0;
            header_load  <= 1'b0;
            ev_drop_link <= 1'b0;
        end else begin
            tx_en        <= |state[FCS:PREAMBLE];
            tx_byte      <= next_byte;
            header_load  <= 1'b0;
            ev_drop_link <= 1'b0;
            index        <= index + 1'b1;

            (* parallel_case *)
            case (1'b1)
                state[IDLE]: begin
                    index <= 6'd0;
                    if (choose_any) begin
                        if (!can_send) begin
                            state        <= choose_arp ? ONE << IDLE : ONE << DROP;
                            ev_drop_link <= choose_arp;
                        end else begin
                            state <= ONE << PREPARE;
                        end
                    end
                end

                state[DROP]:
                    if (drop_tail) begin
                        state        <= ONE << IDLE;
                        ev_drop_link <= 1'b1;
                    end

                state[PREPARE]:
                    if (prepare_go) begin
                        state       <= ONE << PREAMBLE;
                        index       <= 6'd0;
                        header_load <= 1'b1;
                    end else if (index == 6'd5) begin
                        index <= index;
                    end

                state[PREAMBLE]:
                    if (preamble_last) begin
                        state <= ONE << HEADER;
                        index <= 6'd0;
                    end

                state[HEADER]:
                    if (header_last) begin
                        state <= sending_arp ? ONE << PAD : ONE << PAYLOAD;
                        index <= 6'd0;
                    end

                state[PAYLOAD]:
                    if (payload_end) begin
                        state <= body_ends ? ONE << FCS : ONE << PAD;
                        if (body_ends)
                            index <= 6'd0;
                    end

                state[PAD]:
                    if (body_ends) begin
                        state <= ONE << FCS;
                        index <= 6'd0;
                    end

                default:
                    if (fcs_last)
                        state <= ONE << IDLE;
            endcase
        end
endmodule
