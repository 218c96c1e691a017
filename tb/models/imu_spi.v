// ============================================================================
// imu_spi.v
// Inertial sensor with data-ready interrupt, SPI mode 0
// ============================================================================

`timescale 1ns/1ps

module imu_spi (
    input  wire        sclk,
    input  wire        mosi,
    output reg         miso,
    input  wire        cs_n,
    output reg         int_out,
    input  wire        pix_in_reset,
    output reg  [31:0] errors
);

    localparam MAX_MESSAGES = 20;
    localparam real T_V     = 15.0;
    localparam real T_HO    = 2.0;
    localparam real T_SUS   = 5.0;
    localparam real T_HS    = 5.0;
    localparam real T_SCLK  = 100.0;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    reg [8*256:1] bench_dir;
    reg [8*256:1] path;
    reg [8*32:1]  keyword;
    real    period_us = 1000.0;
    real    first_us = 1500.0;
    real    pulse_us = 20.0;
    integer double_at = -1;
    real    double_us = 5.0;
    integer first_register = 8'h22;
    integer cfg, status;
    real    value;
    integer log_file;
    integer messages = 0;

    task fail(input [8*96:1] text);
        begin
            errors = errors + 1;
            if (messages < MAX_MESSAGES)
                $display("imu error at %0.3f ns: %0s", $realtime, text);
            messages = messages + 1;
        end
    endtask

    initial begin
        errors = 0;
        miso = 1'b0;
        int_out = 1'b0;
        if (!$value$plusargs("tb_dir=%s", bench_dir))
            fail("+tb_dir not given");
        $sformat(path, "%0s/imu.cfg", bench_dir);
        cfg = $fopen(path, "r");
        if (cfg != 0) begin
            status = $fscanf(cfg, "%s", keyword);
            while (status == 1) begin
                if (keyword == "period_us") begin
                    status = $fscanf(cfg, "%f", value);
                    period_us = value;
                end else if (keyword == "first_us") begin
                    status = $fscanf(cfg, "%f", value);
                    first_us = value;
                end else if (keyword == "pulse_us") begin
                    status = $fscanf(cfg, "%f", value);
                    pulse_us = value;
                end else if (keyword == "double_at") begin
                    status = $fscanf(cfg, "%d", double_at);
                end else if (keyword == "double_us") begin
                    status = $fscanf(cfg, "%f", value);
                    double_us = value;
                end else if (keyword == "first_register") begin
                    status = $fscanf(cfg, "%h", first_register);
                end else begin
                    fail("unknown setting in imu.cfg");
                end
                status = $fscanf(cfg, "%s", keyword);
            end
            $fclose(cfg);
        end
        $sformat(path, "%0s/imu.log", bench_dir);
        log_file = $fopen(path, "w");
    end

    // ------------------------------------------------------------------------
    // Data-ready interrupt
    // ------------------------------------------------------------------------

    // Interrupt double_at is followed by a second one double_us after its
    // rising edge, while the burst of the first is still running.
    integer samples = 0;
    real    next_int;

    task pulse;
        begin
            int_out = 1'b1;
            $fwrite(log_file, "int %0d %0.3f\n", samples, $realtime);
            samples = samples + 1;
            #(pulse_us * 1000.0);
            int_out = 1'b0;
        end
    endtask

    initial begin
        #1;
        next_int = first_us * 1000.0;
        forever begin
            #(next_int - $realtime);
            pulse;
            if (samples - 1 == double_at) begin
                #((double_us - pulse_us) * 1000.0);
                pulse;
            end
            next_int = next_int + period_us * 1000.0;
        end
    end

    // Byte i of sample s
    function [7:0] pattern(input integer s, input integer i);
        reg [15:0] mix;
        begin
            mix = s * 16'd97 + i * 16'd29 + 16'h5A;
            pattern = mix[7:0] ^ mix[15:8] ^ i[7:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // SPI slave
    // ------------------------------------------------------------------------

    integer bit_count = 0;
    integer sample = 0;
    integer bytes_out = 0;
    reg [7:0] command = 8'd0;
    reg [7:0] out_byte = 8'd0;
    real last_mosi = -1000.0;
    real last_rise = -1000.0;
    real last_fall = -1000.0;
    reg  [7:0] logged [0:63];
    integer k;

    always @(mosi) begin
        last_mosi = $realtime;
        if (!cs_n && $realtime - last_rise < T_HS)
            fail("MOSI hold after SCLK rising");
    end

    always @(negedge cs_n) begin
        if (pix_in_reset)
            fail("chip select while the pix domain is in reset");
        if (sclk)
            fail("SCLK high at chip select, not mode 0");
        bit_count = 0;
        bytes_out = 0;
        sample = samples - 1;
        miso = 1'b0;
    end

    always @(posedge sclk) begin
        if (!cs_n) begin
            if (pix_in_reset)
                fail("SCLK while the pix domain is in reset");
            if ($realtime - last_mosi < T_SUS)
                fail("MOSI setup before SCLK rising");
            if ($realtime - last_rise < T_SCLK)
                fail("SCLK above 10 MHz");
            if (bit_count < 8)
                command = {command[6:0], mosi};
            bit_count = bit_count + 1;
            if (bit_count == 8 && (command & 8'h7F) != first_register)
                fail("burst does not start at the first register of IMU_CONFIG");
            if (bit_count > 8 && bit_count % 8 == 0) begin
                if (bytes_out < 64)
                    logged[bytes_out] = pattern(sample, bytes_out);
                bytes_out = bytes_out + 1;
            end
        end
        last_rise = $realtime;
    end

    always @(negedge sclk) begin
        last_fall = $realtime;
        if (!cs_n && bit_count >= 8) begin
            out_byte = pattern(sample, (bit_count - 8) / 8);
            #(T_HO);
            miso = ~miso;
            #(T_V - T_HO);
            miso = out_byte[7 - bit_count % 8];
        end
    end

    always @(posedge cs_n) begin
        if (bit_count > 0) begin
            if (bit_count % 8 != 0)
                fail("burst is not a whole number of bytes");
            $fwrite(log_file, "burst %0d %0.3f %02x %0d", sample, $realtime, command, bytes_out);
            for (k = 0; k < bytes_out && k < 64; k = k + 1)
                $fwrite(log_file, " %02x", logged[k]);
            $fwrite(log_file, "\n");
        end
        bit_count = 0;
    end

    task report;
        begin
            $fflush(log_file);
            $display("imu: %0d interrupts, %0d errors", samples, errors);
        end
    endtask

endmodule
