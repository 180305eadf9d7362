// ============================================================================
// flash_model.v : behavioural quad SPI NOR flash for unit tests
// ============================================================================
`timescale 1ns/1ps

module flash_model #(
    parameter SIZE         = 8388608,
    parameter [23:0] GOLDEN_END = 24'h400000,
    parameter OUTPUT_DELAY = 7,
    parameter PROGRAM_TIME = 3000,
    parameter ERASE_TIME   = 20000
) (
    input  wire       cs_n,
    input  wire       sck,
    input  wire [3:0] dq,
    output reg  [3:0] drive_enable,
    output reg  [3:0] drive_value
);

    reg  [7:0]  mem [0:SIZE-1];

    // ------------------------------------------------------------ state ----
    reg  [7:0]  opcode;
    integer     bit_count;
    reg  [23:0] address;
    reg  [7:0]  in_byte;
    integer     data_count;
    reg  [7:0]  page [0:255];
    reg  [7:0]  out_byte;
    integer     out_bit;
    reg         wel;
    reg         wip;
    reg         busy_at_opcode;
    reg         reset_enabled;

    // observation
    integer     erase_count;
    integer     program_count;
    integer     golden_writes;
    integer     protocol_errors;
    integer     command_count;
    reg  [7:0]  last_opcode;
    reg  [7:0]  previous_opcode;
    reg         in_command;

    integer i;
    initial begin
        for (i = 0; i < SIZE; i = i + 1)
            mem[i] = 8'hFF;
        drive_enable    = 4'b0000;
        drive_value     = 4'b0000;
        wel             = 1'b0;
        wip             = 1'b0;
        reset_enabled   = 1'b0;
        erase_count     = 0;
        program_count   = 0;
        golden_writes   = 0;
        protocol_errors = 0;
        command_count   = 0;
        last_opcode     = 8'h00;
        previous_opcode = 8'h00;
        in_command      = 1'b0;
        busy_at_opcode  = 1'b0;
        bit_count       = 0;
    end

    // ---------------------------------------------------- phase decoding ----
    function has_address(input [7:0] code);
        has_address = code == 8'h03 || code == 8'h0B || code == 8'h6B ||
                      code == 8'h02 || code == 8'h20 || code == 8'hD8;
    endfunction

    function integer dummy_clocks(input [7:0] code);
        dummy_clocks = (code == 8'h0B || code == 8'h6B) ? 8 : 0;
    endfunction

    function reads_out(input [7:0] code);
        reads_out = code == 8'h03 || code == 8'h0B || code == 8'h6B ||
                    code == 8'h05 || code == 8'h9F;
    endfunction

    // data clocks start after opcode, address and dummy clocks
    function integer data_start(input [7:0] code);
        data_start = 8 + (has_address(code) ? 24 : 0) + dummy_clocks(code);
    endfunction

    function [7:0] id_byte(input integer n);
        case (n)
            0: id_byte = 8'hEF;
            1: id_byte = 8'h40;
            2: id_byte = 8'h18;
            default: id_byte = 8'h00;
        endcase
    endfunction

    // ------------------------------------------------------- CS edges ----
    always @(negedge cs_n) begin
        bit_count  = 0;
        opcode     = 8'h00;
        address    = 24'd0;
        data_count = 0;
        in_command = 1'b1;
    end

    always @(posedge cs_n) begin
        #(OUTPUT_DELAY) drive_enable = 4'b0000;
    end

    always @(posedge cs_n) if (in_command) begin
        in_command = 1'b0;
        finish_command;
    end

    task finish_command;
        integer n;
        integer base;
        begin
            if (bit_count < 8) begin
                protocol_errors = protocol_errors + 1;
                $display("%t flash: command cut short after %0d clocks", $time, bit_count);
            end else begin
                command_count   = command_count + 1;
                previous_opcode = last_opcode;
                last_opcode     = opcode;
                if (busy_at_opcode && opcode != 8'h05) begin
                    protocol_errors = protocol_errors + 1;
                    $display("%t flash: opcode %h while busy", $time, opcode);
                end else begin
                    case (opcode)
                        8'h06: wel = 1'b1;
                        8'h04: wel = 1'b0;
                        8'h66: reset_enabled = 1'b1;
                        8'h99: begin
                            if (!reset_enabled) begin
                                protocol_errors = protocol_errors + 1;
                                $display("%t flash: reset without enable", $time);
                            end
                            reset_enabled = 1'b0;
                            wel = 1'b0;
                        end
                        8'h02: begin
                            if (bit_count != 32 + 8 * data_count || data_count == 0) begin
                                protocol_errors = protocol_errors + 1;
                                $display("%t flash: program frame of %0d clocks", $time, bit_count);
                            end else if (!wel) begin
                                protocol_errors = protocol_errors + 1;
                                $display("%t flash: program without write enable", $time);
                            end else begin
                                if (address < GOLDEN_END)
                                    golden_writes = golden_writes + 1;
                                base = {address[23:8], 8'h00};
                                for (n = 0; n < data_count && n < 256; n = n + 1)
                                    mem[(base + ((address[7:0] + n) % 256)) % SIZE] =
                                        mem[(base + ((address[7:0] + n) % 256)) % SIZE] &
                                        page[n];
                                program_count = program_count + 1;
                                start_busy(PROGRAM_TIME);
                            end
                        end
                        8'h20, 8'hD8: begin
                            if (bit_count != 32) begin
                                protocol_errors = protocol_errors + 1;
                                $display("%t flash: erase frame of %0d clocks", $time, bit_count);
                            end else if (!wel) begin
                                protocol_errors = protocol_errors + 1;
                                $display("%t flash: erase without write enable", $time);
                            end else begin
                                if (address < GOLDEN_END)
                                    golden_writes = golden_writes + 1;
                                base = opcode == 8'h20 ? {address[23:12], 12'h000}
                                                       : {address[23:16], 16'h0000};
                                for (n = 0; n < (opcode == 8'h20 ? 4096 : 65536); n = n + 1)
                                    mem[(base + n) % SIZE] = 8'hFF;
                                erase_count = erase_count + 1;
                                start_busy(ERASE_TIME);
                            end
                        end
                        8'h03, 8'h0B, 8'h6B, 8'h05, 8'h9F: ;
                        default: begin
                            protocol_errors = protocol_errors + 1;
                            $display("%t flash: unknown opcode %h", $time, opcode);
                        end
                    endcase
                    if (opcode != 8'h66)
                        reset_enabled = 1'b0;
                end
            end
        end
    endtask

    task start_busy(input integer duration);
        begin
            wel = 1'b0;
            wip = 1'b1;
            fork
                begin
                    #(duration);
                    wip = 1'b0;
                end
            join_none
        end
    endtask

    // --------------------------------------------------- input sampling ----
    always @(posedge sck) if (!cs_n) begin
        if (bit_count < 8) begin
            opcode = {opcode[6:0], dq[0]};
            if (bit_count == 7)
                busy_at_opcode = wip;
        end else if (has_address(opcode) && bit_count < 32) begin
            address = {address[22:0], dq[0]};
        end else if (opcode == 8'h02) begin
            in_byte = {in_byte[6:0], dq[0]};
            if ((bit_count - 32) % 8 == 7) begin
                if (data_count < 256)
                    page[data_count] = in_byte;
                data_count = data_count + 1;
            end
        end
        bit_count = bit_count + 1;
    end

    // ------------------------------------------------------ data output ----
    always @(negedge sck) if (!cs_n && bit_count >= 8 && reads_out(opcode) &&
                              bit_count >= data_start(opcode)) begin
        out_bit = bit_count - data_start(opcode);
        if (opcode == 8'h6B) begin
            out_byte = mem[(address + out_bit / 2) % SIZE];
            #(OUTPUT_DELAY);
            drive_enable = 4'b1111;
            drive_value  = (out_bit % 2 == 0) ? out_byte[7:4] : out_byte[3:0];
        end else begin
            case (opcode)
                8'h05:   out_byte = {6'd0, wel, wip};
                8'h9F:   out_byte = id_byte(out_bit / 8);
                default: out_byte = mem[(address + out_bit / 8) % SIZE];
            endcase
            #(OUTPUT_DELAY);
            drive_enable = 4'b0010;
            drive_value  = {2'b00, out_byte[7 - out_bit % 8], 1'b0};
        end
    end

endmodule
