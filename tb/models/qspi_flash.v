// ============================================================================
// qspi_flash.v : quad SPI NOR flash with protection and a backing array
// ============================================================================

`timescale 1ps/1ps

module qspi_flash #(
    parameter NAME          = "flash",
    parameter BYTES         = 1 << 23,
    parameter [23:0] ID     = 24'hEF4017,
    // output valid after the falling edge of SCK, and held after the next
    parameter T_VALID       = 8000,
    parameter T_HOLD_OUT    = 2000,
    parameter T_SETUP       = 3000,
    parameter T_HOLD        = 3000,
    // busy times, shortened for simulation
    parameter PROGRAM_TIME  = 20000000,
    parameter ERASE_4K_TIME = 50000000,
    parameter ERASE_64K_TIME = 100000000,
    // the golden image below this address must never be programmed or erased
    parameter [23:0] GOLDEN_END = 24'h400000,
    // boot log at power-up, byte 0 in bits 95..88
    parameter [23:0] LOG_BASE   = 24'h7FE100,
    parameter [95:0] BOOT_LOG   = {96{1'b1}}
) (
    input        cs_n,
    input        sck,
    inout  [3:0] dq
);

    reg [7:0] mem [0:BYTES-1];

    // status: 0 busy, 1 write enable latch, 4..2 block protection, 6 quad enable
    reg [7:0] status;
    reg [7:0] status2;
    integer   errors;
    integer   programs;
    integer   erases;
    integer   refused;
    integer   i;

    // load, dump and power loss
    reg [8*512-1:0] load_name;
    reg [8*512-1:0] dump_name;
    reg             power_lost;
    reg [7:0]       last_write;
    reg [23:0]      last_address;

    initial begin
        for (i = 0; i < BYTES; i = i + 1)
            mem[i] = 8'hFF;
        for (i = 0; i < 12; i = i + 1)
            mem[LOG_BASE + i] = BOOT_LOG[95 - 8 * i -: 8];
        status   = 8'h1C;
        status2  = 8'h02;
        errors   = 0;
        programs = 0;
        erases   = 0;
        refused  = 0;
        if ($value$plusargs("flash_load=%s", load_name))
            load(load_name);
    end

    task preload;
        input [8*256-1:0] file;
        begin
            $readmemh(file, mem);
        end
    endtask

    // ------------------------------------------------------------ command ----
    reg [7:0]  command;
    reg [7:0]  shift_in;
    integer    bits_in;
    integer    bytes_in;
    reg [23:0] address;
    reg [7:0]  page [0:255];
    integer    page_bytes;
    reg        out_quad;
    reg        out_on;
    reg [7:0]  out_byte;
    integer    out_bit;
    integer    dummy_left;
    reg        reset_enabled;
    time       data_changed;
    time       sck_rose;

    initial begin
        out_on        = 1'b0;
        out_quad      = 1'b0;
        reset_enabled = 1'b0;
        data_changed  = 0;
        sck_rose      = 0;
    end

    function in_golden_protection;
        input [23:0] where;
        begin
            in_golden_protection = status[4:2] != 3'b000 && where < GOLDEN_END;
        end
    endfunction

    time busy_until;
    initial busy_until = 0;

    task busy_for;
        input integer duration;
        begin
            status[0] = 1'b1;
            busy_until = $time + duration;
        end
    endtask

    always @(posedge sck or negedge sck) if (status[0] && $time >= busy_until) status[0] = 1'b0;
    initial forever begin
        #(1000000);
        if (status[0] && $time >= busy_until) status[0] = 1'b0;
    end

    // ------------------------------------------------------ load and dump ----
    // A chain of boots carries the array from one simulation to the next.
    // The load replaces every byte, the boot log parameter included, and the
    // dump lists the pages that are not blank in $readmemh form. The dump is
    // written out in place because Icarus calls no task from a final block.
    task load;
        input [8*512-1:0] file;
        begin
            for (i = 0; i < BYTES; i = i + 1)
                mem[i] = 8'hFF;
            $readmemh(file, mem);
        end
    endtask

    integer dump_file;
    integer dump_start;
    integer dump_byte;
    reg     dump_used;

    final if ($value$plusargs("flash_dump=%s", dump_name)) begin
        dump_file = $fopen(dump_name, "w");
        $fdisplay(dump_file, "// busy %0d lost %0d command %02x address %06x", status[0],
                  power_lost, last_write, last_address);
        for (dump_start = 0; dump_start < BYTES; dump_start = dump_start + 256) begin
            dump_used = 1'b0;
            for (dump_byte = 0; dump_byte < 256; dump_byte = dump_byte + 1)
                if (mem[dump_start + dump_byte] != 8'hFF) dump_used = 1'b1;
            if (dump_used) begin
                $fdisplay(dump_file, "@%06x", dump_start);
                for (dump_byte = 0; dump_byte < 256; dump_byte = dump_byte + 16)
                    $fdisplay(dump_file, "%02x %02x %02x %02x %02x %02x %02x %02x %02x %02x %02x %02x %02x %02x %02x %02x",
                              mem[dump_start + dump_byte],      mem[dump_start + dump_byte + 1],
                              mem[dump_start + dump_byte + 2],  mem[dump_start + dump_byte + 3],
                              mem[dump_start + dump_byte + 4],  mem[dump_start + dump_byte + 5],
                              mem[dump_start + dump_byte + 6],  mem[dump_start + dump_byte + 7],
                              mem[dump_start + dump_byte + 8],  mem[dump_start + dump_byte + 9],
                              mem[dump_start + dump_byte + 10], mem[dump_start + dump_byte + 11],
                              mem[dump_start + dump_byte + 12], mem[dump_start + dump_byte + 13],
                              mem[dump_start + dump_byte + 14], mem[dump_start + dump_byte + 15]);
            end
        end
        $fclose(dump_file);
    end

    // Power is lost while the accepted program or erase command numbered
    // +flash_power_loss is in progress. The flash then stays busy, so the
    // card sees no further command complete, and the dump marks the command.
    integer power_loss_at;
    integer writes_seen;

    initial begin
        if (!$value$plusargs("flash_power_loss=%d", power_loss_at))
            power_loss_at = 0;
        writes_seen  = 0;
        power_lost   = 1'b0;
        last_write   = 8'h00;
        last_address = 24'd0;
    end

    task write_accepted;
        begin
            writes_seen  = writes_seen + 1;
            last_write   = command;
            last_address = address;
            if (writes_seen == power_loss_at) begin
                power_lost = 1'b1;
                busy_until = {64{1'b1}};
                $display("NOTE %s power lost during command %02x at %06x", NAME, command, address);
            end
        end
    endtask

    // the next byte to shift out for the current command
    function [7:0] next_out;
        input integer index;
        begin
            case (command)
                8'h05:   next_out = status;
                8'h35:   next_out = status2;
                8'h9F:   next_out = index % 3 == 0 ? ID[23:16] : index % 3 == 1 ? ID[15:8] : ID[7:0];
                default: next_out = mem[(address + index) % BYTES];
            endcase
        end
    endfunction

    integer out_index;

    always @(posedge cs_n) begin
        if (bytes_in >= 1) finish_command;
        out_on   = 1'b0;
        bits_in  = 0;
        bytes_in = 0;
    end

    always @(negedge cs_n) begin
        bits_in    = 0;
        bytes_in   = 0;
        out_on     = 1'b0;
        page_bytes = 0;
        dummy_left = 0;
    end

    always @(dq[0]) data_changed = $time;

    always @(posedge sck) if (!cs_n) begin
        sck_rose = $time;
        if ($time - data_changed < T_SETUP && !out_on) begin
            $display("ERROR %s: D0 setup %0d ps at %0t", NAME, $time - data_changed, $time);
            errors = errors + 1;
        end
        if (dummy_left > 0) begin
            dummy_left = dummy_left - 1;
            if (dummy_left == 0) begin
                out_on    = 1'b1;
                out_index = 0;
                out_byte  = next_out(0);
                out_bit   = 0;
            end
        end else if (!out_on) begin
            shift_in = {shift_in[6:0], dq[0] === 1'b1};
            bits_in  = bits_in + 1;
            if (bits_in == 8) begin
                bits_in  = 0;
                take_byte(shift_in);
                bytes_in = bytes_in + 1;
            end
        end
    end

    task take_byte;
        input [7:0] value;
        begin
            if (bytes_in == 0) begin
                command = value;
                if (status[0] && value != 8'h05) begin
                    $display("ERROR %s: command %02x while busy at %0t", NAME, value, $time);
                    errors = errors + 1;
                end
                case (value)
                    8'h05, 8'h35, 8'h9F: begin
                        out_on    = 1'b1;
                        out_quad  = 1'b0;
                        out_index = 0;
                        out_bit   = -1;
                    end
                    default: ;
                endcase
            end else if (bytes_in <= 3) begin
                address = {address[15:0], value};
                if (bytes_in == 3) begin
                    case (command)
                        8'h03: begin
                            out_on = 1'b1; out_quad = 1'b0; out_index = 0; out_bit = -1;
                        end
                        8'h0B: begin
                            dummy_left = 8; out_quad = 1'b0;
                        end
                        8'h6B: begin
                            dummy_left = 8; out_quad = 1'b1;
                            if (!status2[1]) begin
                                $display("ERROR %s: quad read with QE clear", NAME);
                                errors = errors + 1;
                            end
                        end
                        default: ;
                    endcase
                end
            end else if (command == 8'h02) begin
                if (page_bytes < 256)
                    page[page_bytes] = value;
                page_bytes = page_bytes + 1;
            end else if (command == 8'h01) begin
                ;
            end
            if (command == 8'h01 && bytes_in == 1)
                address = {16'd0, value};
        end
    endtask

    // Output changes on the falling edge of SCK, invalid from T_HOLD_OUT until
    // T_VALID after it.
    reg [3:0] drive_value;
    reg [3:0] drive_enable;
    reg [3:0] next_value;

    assign dq = {drive_enable[3] ? drive_value[3] : 1'bz, drive_enable[2] ? drive_value[2] : 1'bz,
                 drive_enable[1] ? drive_value[1] : 1'bz, drive_enable[0] ? drive_value[0] : 1'bz};

    initial begin
        drive_value  = 4'd0;
        drive_enable = 4'd0;
    end

    reg  pending;
    reg  [3:0] pending_value;
    reg  [3:0] pending_enable;
    time pending_time;
    initial pending = 1'b0;

    initial forever begin
        wait (pending);
        if (pending_time - T_VALID + T_HOLD_OUT > $time)
            #(pending_time - T_VALID + T_HOLD_OUT - $time);
        drive_value = ~drive_value;
        if (pending_time > $time) #(pending_time - $time);
        drive_value  = pending_value;
        drive_enable = pending_enable;
        pending      = 1'b0;
    end

    always @(negedge sck) if (!cs_n && out_on) begin
        if (out_quad) begin
            if (out_bit == 8) begin
                out_index = out_index + 1;
                out_byte  = next_out(out_index);
                out_bit   = 0;
            end
            next_value = out_bit == 0 ? out_byte[7:4] : out_byte[3:0];
            out_bit    = out_bit == 0 ? 4 : 8;
            pending_enable = 4'hF;
        end else begin
            if (out_bit < 0 || out_bit == 8) begin
                out_byte  = next_out(out_bit < 0 ? 0 : out_index + 1);
                out_index = out_bit < 0 ? 0 : out_index + 1;
                out_bit   = 0;
            end
            next_value = {2'b00, out_byte[7 - out_bit], 1'b0};
            out_bit    = out_bit + 1;
            pending_enable = 4'b0010;
        end
        pending_value = next_value;
        pending_time  = $time + T_VALID;
        pending       = 1'b1;
    end

    always @(posedge cs_n) begin
        drive_enable = 4'd0;
        pending      = 1'b0;
    end

    // ---------------------------------------------------- command effects ----
    task finish_command;
        integer n;
        reg [23:0] base;
        begin
            case (command)
                8'h06: status[1] = 1'b1;
                8'h04: status[1] = 1'b0;
                8'h66: reset_enabled = 1'b1;
                8'h99: begin
                    if (reset_enabled) status[1:0] = 2'b00;
                    reset_enabled = 1'b0;
                end
                8'h01: if (status[1]) begin
                    status[4:2] = address[4:2];
                    status[1]   = 1'b0;
                end
                8'h02: begin
                    if (address < GOLDEN_END) begin
                        $display("ERROR %s: program at %06x in the golden image", NAME, address);
                        errors = errors + 1;
                    end
                    if (status[1] && !in_golden_protection(address) && bytes_in >= 5) begin
                        base = {address[23:8], 8'd0};
                        for (n = 0; n < page_bytes && n < 256; n = n + 1)
                            mem[base + ((address[7:0] + n) % 256)] =
                                mem[base + ((address[7:0] + n) % 256)] & page[n];
                        programs = programs + 1;
                        busy_for(PROGRAM_TIME);
                        write_accepted;
                    end else begin
                        refused = refused + 1;
                    end
                    status[1] = 1'b0;
                end
                8'h20, 8'hD8: begin
                    if (address < GOLDEN_END) begin
                        $display("ERROR %s: erase at %06x in the golden image", NAME, address);
                        errors = errors + 1;
                    end
                    if (status[1] && !in_golden_protection(address) && bytes_in == 4) begin
                        base = command == 8'h20 ? {address[23:12], 12'd0} : {address[23:16], 16'd0};
                        for (n = 0; n < (command == 8'h20 ? 4096 : 65536); n = n + 1)
                            mem[base + n] = 8'hFF;
                        erases = erases + 1;
                        busy_for(command == 8'h20 ? ERASE_4K_TIME : ERASE_64K_TIME);
                        write_accepted;
                    end else begin
                        refused = refused + 1;
                    end
                    status[1] = 1'b0;
                end
                default: ;
            endcase
            if (command != 8'h66)
                reset_enabled = 1'b0;
        end
    endtask

endmodule
