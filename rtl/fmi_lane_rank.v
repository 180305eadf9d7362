// ============================================================================
// fmi_lane_rank.v : pipelined rank of both bounds in one line
// ============================================================================

module fmi_lane_rank #(
    parameter SIDE_WIDTH = 1
) (
    input                   clk,
    input                   rst,

    input                   in_valid,
    input  [SIDE_WIDTH-1:0] in_side,
    /* verilator lint_off UNUSEDSIGNAL */
    // word 0 bits 63..48 hold the line tag, checked by the bank controller
    input  [63:0]           word0,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [63:0]           word1,
    input  [25:0]           superblock,
    input  [1:0]            symbol,
    input  [19:0]           line,
    input  [4:0]            offset_top,
    input  [5:0]            offset_bottom,

    input  [103:0]          c_table,
    input  [24:0]           sentinel,

    output                  out_valid,
    output [SIDE_WIDTH-1:0] out_side,
    output [25:0]           rank_top,
    output [25:0]           rank_bottom
);

    localparam STAGES = 5;

    // ---------------------------------------------------------------- pipeline
    reg [STAGES-1:0]            valid;
    reg [STAGES*SIDE_WIDTH-1:0] side;

    always @(posedge clk) begin
        if (rst)
            valid <= 0;
        else
            valid <= {valid[STAGES-2:0], in_valid};
    end

    always @(posedge clk)
        side <= {side[(STAGES-1)*SIDE_WIDTH-1:0], in_side};

    // ---------------------------------------------------------------- stage 1
    // symbol matches and sentinel tests
    reg [31:0] match_top;
    reg [31:0] match_bottom;
    genvar     position;
    reg [15:0] sum_ac;
    reg [15:0] count_a1;
    reg [15:0] count_c1;
    reg [15:0] count_g1;
    reg [15:0] line_base1;
    reg        sentinel_below1;
    reg        own_top1;
    reg        own_bottom1;
    reg [25:0] superblock1;
    reg [25:0] c_symbol1;
    reg [1:0]  symbol1;

    wire sentinel_in_line = sentinel[24:5] == line;

    // the top offset stops at 31, so the last compare is constant
    /* verilator lint_off CMPCONST */
    generate
        for (position = 0; position < 32; position = position + 1) begin : match
            always @(posedge clk) begin
                match_top[position]    <= word1[2*position +: 2] == symbol && position < offset_top;
                match_bottom[position] <= word1[2*position +: 2] == symbol && position < offset_bottom;
            end
        end
    endgenerate
    /* verilator lint_on CMPCONST */

    always @(posedge clk) begin
        sum_ac     <= word0[15:0] + word0[31:16];
        count_a1   <= word0[15:0];
        count_c1   <= word0[31:16];
        count_g1   <= word0[47:32];
        line_base1 <= {line[10:0], 5'd0};

        sentinel_below1 <= sentinel[24:16] == line[19:11] && sentinel[15:5] < line[10:0];
        own_top1        <= symbol == 2'd0 && sentinel_in_line && sentinel[4:0] < offset_top;
        own_bottom1     <= symbol == 2'd0 && sentinel_in_line && {1'b0, sentinel[4:0]} < offset_bottom;

        superblock1 <= superblock;
        c_symbol1   <= c_table[26*symbol +: 26];
        symbol1     <= symbol;
    end

    // ---------------------------------------------------------------- stage 2
    // byte counts and partial sums
    reg [15:0] part_top;
    reg [15:0] part_bottom;
    reg [25:0] base2;
    reg [15:0] count_t_partial;
    reg [15:0] sum_ac2;
    reg [15:0] count_a2;
    reg [15:0] count_c2;
    reg [15:0] count_g2;
    reg        own_top2;
    reg        own_bottom2;
    reg [1:0]  symbol2;

    function [3:0] ones8;
        input [7:0] bits;
        integer b;
        begin
            ones8 = 4'd0;
            for (b = 0; b < 8; b = b + 1)
                ones8 = ones8 + bits[b];
        end
    endfunction

    always @(posedge clk) begin
        part_top    <= {ones8(match_top[31:24]), ones8(match_top[23:16]),
                        ones8(match_top[15:8]), ones8(match_top[7:0])};
        part_bottom <= {ones8(match_bottom[31:24]), ones8(match_bottom[23:16]),
                        ones8(match_bottom[15:8]), ones8(match_bottom[7:0])};

        base2           <= superblock1 + c_symbol1;
        count_t_partial <= line_base1 - count_g1 - {15'd0, sentinel_below1};
        sum_ac2         <= sum_ac;
        count_a2        <= count_a1;
        count_c2        <= count_c1;
        count_g2        <= count_g1;
        own_top2        <= own_top1;
        own_bottom2     <= own_bottom1;
        symbol2         <= symbol1;
    end

    // ---------------------------------------------------------------- stage 3
    // line count and offset counts
    reg [15:0] line_count3;
    reg [5:0]  count_top3;
    reg [5:0]  count_bottom3;
    reg [25:0] base3;
    reg        own_top3;
    reg        own_bottom3;

    wire [15:0] count_t = count_t_partial - sum_ac2;

    always @(posedge clk) begin
        case (symbol2)
            2'd0:    line_count3 <= count_a2;
            2'd1:    line_count3 <= count_c2;
            2'd2:    line_count3 <= count_g2;
            default: line_count3 <= count_t;
        endcase

        count_top3    <= {2'd0, part_top[3:0]} + {2'd0, part_top[7:4]}
                       + {2'd0, part_top[11:8]} + {2'd0, part_top[15:12]};
        count_bottom3 <= {2'd0, part_bottom[3:0]} + {2'd0, part_bottom[7:4]}
                       + {2'd0, part_bottom[11:8]} + {2'd0, part_bottom[15:12]};
        base3         <= base2;
        own_top3      <= own_top2;
        own_bottom3   <= own_bottom2;
    end

    // ---------------------------------------------------------------- stage 4
    reg [16:0] within_top4;
    reg [16:0] within_bottom4;
    reg [25:0] base4;

    always @(posedge clk) begin
        within_top4    <= {1'b0, line_count3} + {11'd0, count_top3} - {16'd0, own_top3};
        within_bottom4 <= {1'b0, line_count3} + {11'd0, count_bottom3} - {16'd0, own_bottom3};
        base4          <= base3;
    end

    // ---------------------------------------------------------------- stage 5
    reg [25:0] rank_top5;
    reg [25:0] rank_bottom5;

    always @(posedge clk) begin
        rank_top5    <= base4 + {9'd0, within_top4};
        rank_bottom5 <= base4 + {9'd0, within_bottom4};
    end

    assign out_valid   = valid[STAGES-1];
    assign out_side    = side[STAGES*SIDE_WIDTH-1 -: SIDE_WIDTH];
    assign rank_top    = rank_top5;
    assign rank_bottom = rank_bottom5;

endmodule
