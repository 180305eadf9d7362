// ============================================================================
// fmi_tables.v : jump table and superblock counts in block RAM
// ============================================================================

module fmi_tables (
    input             clk,
    input             rst,
    input             load_mode,

    // intake
    input      [13:0] jump_addr,
    output reg [51:0] jump_data,

    // bank controllers
    input      [10:0] sb_addr_a,
    output reg [25:0] sb_data_a,
    input      [10:0] sb_addr_b,
    output reg [25:0] sb_data_b,

    // loader, tbl_sel 0 jump, 1 superblock
    input             tbl_valid,
    input             tbl_write,
    input             tbl_sel,
    input      [13:0] tbl_addr,
    input      [51:0] tbl_wdata,
    output reg        tbl_rvalid,
    output reg [51:0] tbl_rdata
);

    wire loader_on   = tbl_valid & load_mode & ~rst;
    wire jump_write  = loader_on & tbl_write & ~tbl_sel;
    wire super_write = loader_on & tbl_write &  tbl_sel;

    // ------------------------------------------------------- jump table ---
    // The two ports of each table never meet on one address in one cycle,
    // since only the loader touches the tables in load mode, so yosys is told
    // to skip its read-during-write emulation.
    (* no_rw_check *)
    reg [51:0] jump_table [0:16383];
    reg [51:0] jump_read_intake;
    reg [51:0] jump_read_loader;

    always @(posedge clk)
        jump_read_intake <= jump_table[jump_addr];

    always @(posedge clk) begin
        if (jump_write)
            jump_table[tbl_addr] <= tbl_wdata;
        jump_read_loader <= jump_table[tbl_addr];
    end

    always @(posedge clk)
        jump_data <= jump_read_intake;

    // ------------------------------------------------- superblock table ---
    // Port B serves bank B in search mode and the loader in load mode. The
    // banks issue no reads in load mode, so nothing is lost.
    (* no_rw_check *)
    reg  [25:0] super_table [0:2047];
    reg  [25:0] super_read_a;
    reg  [25:0] super_read_b;
    wire [10:0] super_addr_b = load_mode ? tbl_addr[10:0] : sb_addr_b;

    always @(posedge clk)
        super_read_a <= super_table[sb_addr_a];

    always @(posedge clk) begin
        if (super_write)
            super_table[super_addr_b] <= tbl_wdata[25:0];
        super_read_b <= super_table[super_addr_b];
    end

    always @(posedge clk) begin
        sb_data_a <= super_read_a;
        sb_data_b <= super_read_b;
    end

    // ------------------------------------------------------ loader reads ---
    reg read_pending;
    reg read_sel;

    always @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            tbl_rvalid   <= 1'b0;
        end else begin
            read_pending <= loader_on & ~tbl_write;
            tbl_rvalid   <= read_pending;
        end

        read_sel  <= tbl_sel;
        tbl_rdata <= read_sel ? {26'd0, super_read_b} : jump_read_loader;
    end

endmodule
