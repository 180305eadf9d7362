// ============================================================================
// mdio_phy.v : clause 22 PHY management slave with link control
// ============================================================================

`timescale 1ps/1ps

module mdio_phy #(
    parameter NAME        = "mdio",
    parameter ADDRESS     = 5'd1,
    // read data is driven this long after the rising edge of MDC
    parameter DRIVE_DELAY = 300000,
    // MDIO must be stable this long around the rising edge of MDC
    parameter SETUP       = 10000,
    parameter HOLD        = 10000
) (
    input  mdc,
    inout  mdio,
    input  reset_n
);

    // ----------------------------------------------------------- registers ----
    reg [15:0] regs [0:31];
    reg        link;
    reg        link_latched;
    reg        speed_1000;
    integer    reads;
    integer    writes;
    integer    errors;
    integer    k;

    initial begin
        for (k = 0; k < 32; k = k + 1)
            regs[k] = 16'd0;
        regs[2]      = 16'h0022;
        regs[3]      = 16'h1622;
        link         = 1'b0;
        link_latched = 1'b0;
        speed_1000   = 1'b1;
        reads        = 0;
        writes       = 0;
        errors       = 0;
    end

    // BMSR link status latches low until it has been read.
    task set_link;
        input up;
        begin
            link = up;
            if (!up)
                link_latched = 1'b0;
        end
    endtask

    task set_speed_1000;
        input on;
        speed_1000 = on;
    endtask

    function [15:0] read_register;
        input [4:0] number;
        begin
            case (number)
                5'd0:    read_register = 16'h1140;
                5'd1:    read_register = {8'h79, 2'b01, link, 2'b01, link_latched, 2'b01};
                5'd9:    read_register = 16'h0200;
                5'd10:   read_register = {1'b0, 3'b000, link && speed_1000, 11'd0};
                default: read_register = regs[number];
            endcase
        end
    endfunction

    // -------------------------------------------------------------- frame ----
    reg        drive;
    reg        drive_value;
    reg [5:0]  ones;
    integer    bit_count;
    reg [12:0] header;
    reg [16:0] read_bits;
    reg [15:0] data_in;
    reg        reading;
    reg        active;
    time       mdio_changed;
    time       mdc_rose;

    assign mdio = drive ? drive_value : 1'bz;

    initial begin
        drive        = 1'b0;
        drive_value  = 1'b1;
        ones         = 6'd0;
        bit_count    = 0;
        active       = 1'b0;
        reading      = 1'b0;
        mdio_changed = 0;
        mdc_rose     = 0;
    end

    always @(mdio) begin
        mdio_changed = $time;
        if (!drive && mdc_rose > 0 && $time - mdc_rose < HOLD && mdc === 1'b1) begin
            $display("ERROR %s: MDIO hold %0d ps at %0t", NAME, $time - mdc_rose, $time);
            errors = errors + 1;
        end
    end

    // Read data leaves DRIVE_DELAY after the rising edge that launches it,
    // as a slow PHY would drive it. One change is pending at most, because
    // MDC is slower than the delay.
    reg  pending;
    reg  pending_drive;
    reg  pending_value;
    time pending_time;

    initial pending = 1'b0;

    initial forever begin
        wait (pending);
        if (pending_time > $time) #(pending_time - $time);
        drive       = pending_drive;
        drive_value = pending_value;
        pending     = 1'b0;
    end

    task launch;
        input on;
        input value;
        begin
            pending_drive = on;
            pending_value = value;
            pending_time  = $time + DRIVE_DELAY;
            pending       = 1'b1;
        end
    endtask

    // Bit 1 is the first start bit, then the second start bit, two op bits,
    // five address bits and five register bits up to bit 14. Bits 15 and 16
    // are the turnaround and bits 17 to 32 the data.
    always @(posedge mdc) begin
        mdc_rose = $time;
        if (!reset_n) begin
            active = 1'b0;
            ones   = 6'd0;
            if (drive) launch(1'b0, 1'b1);
        end else begin
            if (!drive && $time - mdio_changed < SETUP) begin
                $display("ERROR %s: MDIO setup %0d ps at %0t", NAME, $time - mdio_changed,
                         $time);
                errors = errors + 1;
            end
            if (!active) begin
                if (mdio === 1'b1) begin
                    if (ones != 6'd63) ones = ones + 6'd1;
                end else if (mdio === 1'b0 && ones >= 6'd32) begin
                    active    = 1'b1;
                    bit_count = 1;
                    header    = 13'd0;
                    reading   = 1'b0;
                    ones      = 6'd0;
                end else begin
                    ones = 6'd0;
                end
            end else begin
                bit_count = bit_count + 1;
                if (bit_count <= 14) begin
                    header = {header[11:0], mdio === 1'b1};
                    if (bit_count == 14) begin
                        if (header[12] != 1'b1 || header[11:10] == 2'b00 ||
                            header[11:10] == 2'b11) begin
                            active = 1'b0;
                        end else if (header[11:10] == 2'b10 && header[9:5] == ADDRESS) begin
                            reading   = 1'b1;
                            read_bits = {1'b0, read_register(header[4:0])};
                            if (header[4:0] == 5'd1)
                                link_latched = link;
                            reads = reads + 1;
                        end
                    end
                end else if (bit_count <= 31) begin
                    if (reading && bit_count >= 15) begin
                        launch(1'b1, read_bits[16]);
                        read_bits = {read_bits[15:0], 1'b1};
                    end
                    if (bit_count >= 17)
                        data_in = {data_in[14:0], mdio === 1'b1};
                end else begin
                    data_in = {data_in[14:0], mdio === 1'b1};
                    active  = 1'b0;
                    if (reading)
                        launch(1'b0, 1'b1);
                    else if (header[9:5] == ADDRESS) begin
                        regs[header[4:0]] = data_in;
                        writes = writes + 1;
                    end
                end
            end
        end
    end

endmodule
