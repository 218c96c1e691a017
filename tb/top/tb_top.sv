// ============================================================================
// tb_top.sv
// Self-checking top-level testbench of pipers-vio
// ============================================================================

`timescale 1ns/1ps

// Path of the clock_reset instance whose domain resets are watched and
// forced. run.sh finds it in the top level and passes it as a define.
`ifndef CR_PATH
`define CR_PATH dut.u_clock_reset
`endif

// The netlist keeps no net named rst_usb_n; gate_netlist.sh names the output
// of the last flop of the usb release chain gate_rst_usb_n.
`ifdef GATE
`define RST_USB_PATH dut.gate_rst_usb_n
`else
`define RST_USB_PATH `CR_PATH.rst_usb_n
`endif

module tb_top;

    localparam MAX_RESETS = 32;
    localparam MAX_FAULTS = 4;

    // ------------------------------------------------------------------------
    // Board nets
    // ------------------------------------------------------------------------

    reg         clk_ref = 1'b0;
    reg         rst_n = 1'b0;

    wire [9:0]  cam_d    [0:3];
    wire [3:0]  cam_pclk;
    wire [3:0]  cam_fv;
    wire [3:0]  cam_lv;
    wire [3:0]  cam_trig;
    wire [31:0] cam_errors [0:3];

    wire        imu_sclk, imu_mosi, imu_miso, imu_cs_n, imu_int, imu_fsync;

    wire [31:0] sda_dq, sdb_dq;
    wire [11:0] sda_a, sdb_a;
    wire [1:0]  sda_ba, sdb_ba;
    wire        sda_dqm, sda_clk, sda_cke, sda_ras_n, sda_cas_n, sda_we_n;
    wire        sdb_dqm, sdb_clk, sdb_cke, sdb_ras_n, sdb_cas_n, sdb_we_n;

    wire        usb_clk;
    wire [31:0] usb_data;
    wire [3:0]  usb_be;
    wire        usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n;
    wire        usb_reset_n, usb_wakeup_n, usb_siwu_n;
    wire [1:0]  led;

    wire [31:0] sda_errors, sdb_errors, usb_errors, imu_errors;
    wire [31:0] usb_words_in, usb_words_out;
    wire        usb_mark_hit, usb_framing_lost;
    reg  [7:0]  resets_started = 8'd0;
    reg         usb_mark_armed = 1'b0;
    reg  [3:0]  usb_mark_type = 4'd0;
    reg  [2:0]  usb_mark_camera = 3'd4;
    reg  [15:0] usb_mark_after = 16'd0;

    // 25 MHz reference, exact
    always #20 clk_ref = ~clk_ref;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

`ifdef STANDIN
    standin_top dut (
`else
    pipers_vio_top dut (
`endif
        .clk_ref      (clk_ref),
        .rst_n        (rst_n),
        .cam0_d       (cam_d[0]),
        .cam0_pclk    (cam_pclk[0]),
        .cam0_fv      (cam_fv[0]),
        .cam0_lv      (cam_lv[0]),
        .cam0_trig    (cam_trig[0]),
        .cam1_d       (cam_d[1]),
        .cam1_pclk    (cam_pclk[1]),
        .cam1_fv      (cam_fv[1]),
        .cam1_lv      (cam_lv[1]),
        .cam1_trig    (cam_trig[1]),
        .cam2_d       (cam_d[2]),
        .cam2_pclk    (cam_pclk[2]),
        .cam2_fv      (cam_fv[2]),
        .cam2_lv      (cam_lv[2]),
        .cam2_trig    (cam_trig[2]),
        .cam3_d       (cam_d[3]),
        .cam3_pclk    (cam_pclk[3]),
        .cam3_fv      (cam_fv[3]),
        .cam3_lv      (cam_lv[3]),
        .cam3_trig    (cam_trig[3]),
        .imu_sclk     (imu_sclk),
        .imu_mosi     (imu_mosi),
        .imu_miso     (imu_miso),
        .imu_cs_n     (imu_cs_n),
        .imu_int      (imu_int),
        .imu_fsync    (imu_fsync),
        .sda_dq       (sda_dq),
        .sda_a        (sda_a),
        .sda_ba       (sda_ba),
        .sda_dqm      (sda_dqm),
        .sda_clk      (sda_clk),
        .sda_cke      (sda_cke),
        .sda_ras_n    (sda_ras_n),
        .sda_cas_n    (sda_cas_n),
        .sda_we_n     (sda_we_n),
        .sdb_dq       (sdb_dq),
        .sdb_a        (sdb_a),
        .sdb_ba       (sdb_ba),
        .sdb_dqm      (sdb_dqm),
        .sdb_clk      (sdb_clk),
        .sdb_cke      (sdb_cke),
        .sdb_ras_n    (sdb_ras_n),
        .sdb_cas_n    (sdb_cas_n),
        .sdb_we_n     (sdb_we_n),
        .usb_clk      (usb_clk),
        .usb_data     (usb_data),
        .usb_be       (usb_be),
        .usb_txe_n    (usb_txe_n),
        .usb_rxf_n    (usb_rxf_n),
        .usb_wr_n     (usb_wr_n),
        .usb_rd_n     (usb_rd_n),
        .usb_oe_n     (usb_oe_n),
        .usb_reset_n  (usb_reset_n),
        .usb_wakeup_n (usb_wakeup_n),
        .usb_siwu_n   (usb_siwu_n),
        .led          (led)
    );

    // domain resets inside the device
    wire clk_pix    = `CR_PATH.clk_pix;
    wire clk_core   = `CR_PATH.clk_core;
    wire clk_usb    = `CR_PATH.clk_usb;
    wire rst_pix_n  = `CR_PATH.rst_pix_n;
    wire rst_core_n = `CR_PATH.rst_core_n;
    wire rst_usb_n  = `RST_USB_PATH;

    // ------------------------------------------------------------------------
    // Models
    // ------------------------------------------------------------------------

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : camera
            camera_model #(.CAMERA(c)) model (
                .trig   (cam_trig[c]),
                .frame_sync (imu_fsync),
                .pclk   (cam_pclk[c]),
                .fv     (cam_fv[c]),
                .lv     (cam_lv[c]),
                .d      (cam_d[c]),
                .errors (cam_errors[c])
            );
        end
    endgenerate

    sdram_model #(.CHANNEL("A")) sdram_a (
        .clk      (sda_clk),
        .cke      (sda_cke),
        .ras_n    (sda_ras_n),
        .cas_n    (sda_cas_n),
        .we_n     (sda_we_n),
        .ba       (sda_ba),
        .a        (sda_a),
        .dqm      (sda_dqm),
        .dq       (sda_dq),
        .in_reset (!rst_core_n),
        .errors   (sda_errors)
    );

    sdram_model #(.CHANNEL("B")) sdram_b (
        .clk      (sdb_clk),
        .cke      (sdb_cke),
        .ras_n    (sdb_ras_n),
        .cas_n    (sdb_cas_n),
        .we_n     (sdb_we_n),
        .ba       (sdb_ba),
        .a        (sdb_a),
        .dqm      (sdb_dqm),
        .dq       (sdb_dq),
        .in_reset (!rst_core_n),
        .errors   (sdb_errors)
    );

    wire any_trigger = |cam_trig | imu_fsync;

    ft601_host host (
        .usb_clk      (usb_clk),
        .data         (usb_data),
        .be           (usb_be),
        .txe_n        (usb_txe_n),
        .rxf_n        (usb_rxf_n),
        .wr_n         (usb_wr_n),
        .rd_n         (usb_rd_n),
        .oe_n         (usb_oe_n),
        .reset_n      (usb_reset_n),
        .trigger      (any_trigger),
        .pix_in_reset (!rst_pix_n),
        .usb_in_reset (!rst_usb_n),
        .resets_started (resets_started),
        .mark_armed   (usb_mark_armed),
        .mark_type    (usb_mark_type),
        .mark_camera  (usb_mark_camera),
        .mark_after   (usb_mark_after),
        .mark_hit     (usb_mark_hit),
        .framing_lost (usb_framing_lost),
        .errors       (usb_errors),
        .words_in     (usb_words_in),
        .words_out    (usb_words_out)
    );

    imu_spi imu (
        .sclk         (imu_sclk),
        .mosi         (imu_mosi),
        .miso         (imu_miso),
        .cs_n         (imu_cs_n),
        .int_out      (imu_int),
        .pix_in_reset (!rst_pix_n),
        .errors       (imu_errors)
    );

    // ------------------------------------------------------------------------
    // Bench settings
    // ------------------------------------------------------------------------

    reg [8*256:1] bench_dir;
    reg [8*256:1] path;
    reg [8*32:1]  keyword;
    reg [8*32:1]  kind_name;
    integer end_trigger = 4;
    real    end_offset_us = 2500.0;
    real    limit_ms = 1000.0;
    real    release_us = 5.0;
    integer reset_count = 0;
    integer reset_kind  [0:MAX_RESETS-1];
    integer reset_trig  [0:MAX_RESETS-1];
    real    reset_at    [0:MAX_RESETS-1];
    real    reset_len   [0:MAX_RESETS-1];
    integer reset_mark  [0:MAX_RESETS-1];
    integer reset_side  [0:MAX_RESETS-1];
    integer reset_camera [0:MAX_RESETS-1];
    integer reset_after [0:MAX_RESETS-1];
    integer cfg, status, value_k, value_c, value_r, value_l, value_m, value_s;
    real    value_o, value_d;
    integer cut_count = 0;
    integer cut_camera [0:MAX_RESETS-1];
    integer cut_frame  [0:MAX_RESETS-1];
    integer cut_row    [0:MAX_RESETS-1];
    integer cut_column [0:MAX_RESETS-1];
    reg     cut_seen   [0:MAX_RESETS-1];
    integer fault_count = 0;
    integer fault_kind   [0:MAX_FAULTS-1];
    integer fault_camera [0:MAX_FAULTS-1];
    integer fault_trig   [0:MAX_FAULTS-1];
    real    fault_at     [0:MAX_FAULTS-1];
    real    fault_len    [0:MAX_FAULTS-1];
    integer log_file;
    integer engine_log;
    integer bench_errors = 0;
    integer messages = 0;

    task fail(input [8*96:1] text);
        begin
            bench_errors = bench_errors + 1;
            if (messages < 20)
                $display("bench error at %0.3f ns: %0s", $realtime, text);
            messages = messages + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("tb_dir=%s", bench_dir)) begin
            $display("bench error: +tb_dir not given");
            $finish;
        end
        $sformat(path, "%0s/bench.cfg", bench_dir);
        cfg = $fopen(path, "r");
        if (cfg == 0) begin
            $display("bench error: cannot open %0s", path);
            $finish;
        end
        status = $fscanf(cfg, "%s", keyword);
        while (status == 1) begin
            if (keyword == "end") begin
                status = $fscanf(cfg, "%d %f", end_trigger, value_o);
                end_offset_us = value_o;
            end else if (keyword == "limit_ms") begin
                status = $fscanf(cfg, "%f", value_o);
                limit_ms = value_o;
            end else if (keyword == "release_us") begin
                status = $fscanf(cfg, "%f", value_o);
                release_us = value_o;
            end else if (keyword == "reset") begin
                status = $fscanf(cfg, "%s %d %f %f %d %d %d %d", kind_name, value_k, value_o, value_d, value_m,
                                 value_s, value_c, value_l);
                reset_mark[reset_count] = value_m;
                reset_side[reset_count] = value_s;
                reset_camera[reset_count] = value_c;
                reset_after[reset_count] = value_l;
                reset_kind[reset_count] = (kind_name == "board") ? 0 : (kind_name == "pix") ? 1 :
                                          (kind_name == "core") ? 2 : (kind_name == "usb") ? 3 :
                                          (kind_name == "pclk0") ? 4 : (kind_name == "pclk1") ? 5 :
                                          (kind_name == "pclk2") ? 6 : (kind_name == "pclk3") ? 7 : -1;
                if (reset_kind[reset_count] < 0)
                    fail("unknown reset kind");
`ifdef GATE
                if (reset_kind[reset_count] == 3)
                    $fatal(1, "bench error: a usb reset needs usb_ok_n of clock_reset, which the netlist does not keep");
`endif
                reset_trig[reset_count] = value_k;
                reset_at[reset_count] = value_o;
                reset_len[reset_count] = value_d;
                reset_count = reset_count + 1;
            end else if (keyword == "cut") begin
                status = $fscanf(cfg, "%d %d %d %d", value_c, value_k, value_r, value_l);
                if (cut_count >= MAX_RESETS)
                    fail("too many cut rows");
                cut_camera[cut_count % MAX_RESETS] = value_c;
                cut_frame[cut_count % MAX_RESETS]  = value_k;
                cut_row[cut_count % MAX_RESETS]    = value_r;
                cut_column[cut_count % MAX_RESETS] = value_l;
                cut_seen[cut_count % MAX_RESETS]   = 1'b0;
                cut_count = cut_count + 1;
            end else if (keyword == "fault") begin
                status = $fscanf(cfg, "%s %d %d %f %f", kind_name, value_c, value_k, value_o, value_d);
                fault_camera[fault_count % MAX_FAULTS] = value_c;
                fault_kind[fault_count % MAX_FAULTS] = (kind_name == "detection_drop") ? 0 :
                                                       (kind_name == "pyramid_overflow") ? 1 :
                                                       (kind_name == "late_mask") ? 2 :
                                                       (kind_name == "mask_drop") ? 3 : -1;
                if (fault_kind[fault_count % MAX_FAULTS] < 0 || fault_count >= MAX_FAULTS)
                    fail("unknown fault kind or too many faults");
                fault_trig[fault_count % MAX_FAULTS] = value_k;
                fault_at[fault_count % MAX_FAULTS] = value_o;
                fault_len[fault_count % MAX_FAULTS] = value_d;
                fault_count = fault_count + 1;
            end else begin
                fail("unknown setting in bench.cfg");
            end
            status = $fscanf(cfg, "%s", keyword);
        end
        $fclose(cfg);
        $sformat(path, "%0s/bench.log", bench_dir);
        log_file = $fopen(path, "w");
        $sformat(path, "%0s/engine.log", bench_dir);
        engine_log = $fopen(path, "w");
    end

    // ------------------------------------------------------------------------
    // Trigger log
    // ------------------------------------------------------------------------

    integer trig_count = 0;
    real    trig_time [0:4095];

    always @(posedge any_trigger) begin
        trig_time[trig_count % 4096] = $realtime;
        $fwrite(log_file, "trigger %0d %0.3f\n", trig_count, $realtime);
        $display("bench: trigger %0d at %0.3f ms, %0d words to the host", trig_count, $realtime / 1.0e6,
                 usb_words_out);
        trig_count = trig_count + 1;
        $fflush(log_file);
        $fflush();
    end

    // automatic, because the fault windows of the cameras wait side by side
    task automatic wait_until(input integer k, input real offset_us);
        real target;
        begin
            if (k >= 0) begin
                wait (trig_count > k);
                target = trig_time[k % 4096] + offset_us * 1000.0;
            end else begin
                target = offset_us * 1000.0;
            end
            if (target > $realtime)
                #(target - $realtime);
        end
    endtask

    // ------------------------------------------------------------------------
    // Board reset and domain resets
    // ------------------------------------------------------------------------

    // A forced domain reset is released just after an edge of its own clock,
    // as its reset_sync would release it.
    integer reset_index;

    initial begin
        #(release_us * 1000.0);
        rst_n = 1'b1;
        $fwrite(log_file, "release board %0.3f\n", $realtime);
        for (reset_index = 0; reset_index < reset_count; reset_index = reset_index + 1) begin
            wait_until(reset_trig[reset_index], reset_at[reset_index]);
            if (reset_mark[reset_index] > 0)
                wait_mark(reset_mark[reset_index], reset_side[reset_index], reset_camera[reset_index],
                          reset_after[reset_index]);
            resets_started = resets_started + 8'd1;
            case (reset_kind[reset_index])
                0: begin
                    $fwrite(log_file, "assert board %0.3f\n", $realtime);
                    rst_n = 1'b0;
                    #(reset_len[reset_index] * 1000.0);
                    rst_n = 1'b1;
                    $fwrite(log_file, "release board %0.3f\n", $realtime);
                end
                1: begin
                    $fwrite(log_file, "assert pix %0.3f\n", $realtime);
                    force `CR_PATH.rst_pix_n = 1'b0;
                    #(reset_len[reset_index] * 1000.0);
                    @(posedge clk_pix);
                    #0.1;
                    release `CR_PATH.rst_pix_n;
                    $fwrite(log_file, "release pix %0.3f\n", $realtime);
                end
                2: begin
                    $fwrite(log_file, "assert core %0.3f\n", $realtime);
                    force `CR_PATH.rst_core_n = 1'b0;
                    #(reset_len[reset_index] * 1000.0);
                    @(posedge clk_core);
                    #0.1;
                    release `CR_PATH.rst_core_n;
                    $fwrite(log_file, "release core %0.3f\n", $realtime);
                end
                3: begin
                    usb_reset(reset_len[reset_index]);
                end
                default: begin
                    $fwrite(log_file, "assert pclk%0d %0.3f\n", reset_kind[reset_index] - 4, $realtime);
                    capture_reset(reset_kind[reset_index] - 4, reset_len[reset_index]);
                    $fwrite(log_file, "release pclk%0d %0.3f\n", reset_kind[reset_index] - 4, $realtime);
                end
            endcase
        end
    end

    // A usb reset holds usb_ok_n, the source of the usb domain reset, so
    // that the FT601 reset that follows every usb reset is part of it. The
    // release is logged when the domain leaves reset, which is later than
    // the end of the source.
    task usb_reset(input real length_us);
        begin
`ifdef GATE
            fail("usb resets need usb_ok_n of clock_reset, which the netlist does not keep");
`else
            $fwrite(log_file, "assert usb %0.3f\n", $realtime);
            force `CR_PATH.usb_ok_n = 1'b0;
            #(length_us * 1000.0);
            release `CR_PATH.usb_ok_n;
            wait (rst_usb_n === 1'b1);
            $fwrite(log_file, "release usb %0.3f\n", $realtime);
`endif
        end
    endtask

    // A reset placed in the device stream waits, from its time, for the
    // packet word of a packet of the given type (and camera, 4 for any)
    // plus the given number of words, as the host receives them (side 0) or
    // as the camera's image writer writes them into its FIFO (side 1).
    task wait_mark(input integer kind, input integer side, input integer camera, input integer after);
        begin
            if (side == 0) begin
                usb_mark_type = kind;
                usb_mark_camera = camera;
                usb_mark_after = after;
                usb_mark_armed = 1'b1;
                wait (usb_mark_hit);
                usb_mark_armed = 1'b0;
                $fwrite(log_file, "mark host type %0d camera %0d after %0d %0.3f\n", kind, camera, after, $realtime);
            end else begin
                writer_mark(kind, camera, after);
            end
        end
    endtask

    reg     writer_armed = 1'b0;
    reg     writer_hit = 1'b0;
    integer writer_kind = 0;
    integer writer_camera = 0;
    integer writer_after = 0;

    task writer_mark(input integer kind, input integer camera, input integer after);
        begin
`ifdef STANDIN
            fail("writer marks need the image path of the RTL");
`elsif GATE
            fail("writer marks need the image path of the RTL");
`else
            writer_kind = kind;
            writer_camera = camera;
            writer_after = after;
            writer_hit = 1'b0;
            writer_armed = 1'b1;
            wait (writer_hit);
            writer_armed = 1'b0;
`endif
        end
    endtask

    // Words that each image writer puts into its FIFO, sampled at the pix
    // edge that takes them. An armed mark counts the words after the packet
    // word of the next packet of its type and logs the packet it cuts.
`ifndef STANDIN
`ifndef GATE
    generate
        for (c = 0; c < 4; c = c + 1) begin : writer_watch
            integer  words = -1;
            reg [8:0] row;
            reg [31:0] frame;

            always @(posedge clk_pix) begin
                if (rst_pix_n === 1'b1 && dut.g_camera[c].image_wr_en === 1'b1) begin
                    if (words >= 0)
                        words = words + 1;
                    if (words == 1)
                        frame = dut.g_camera[c].image_wr_data[31:0];
                    if (words < 0 && writer_armed && !writer_hit && writer_camera == c &&
                        dut.g_camera[c].image_wr_data[27:24] == writer_kind) begin
                        words = 0;
                        row = dut.g_camera[c].image_wr_data[8:0];
                    end
                    if (words >= 0 && words == writer_after) begin
                        $fwrite(log_file, "writer_cut camera %0d type %0d frame %0d row %0d at %0.3f\n", c,
                                writer_kind, frame, writer_kind == 7 ? row : 0, $realtime);
                        writer_hit = 1'b1;
                        words = -1;
                    end else if (words >= 0 && dut.g_camera[c].image_wr_data[32]) begin
                        fail("writer mark beyond the end of its packet");
                        words = -1;
                    end
                end
            end
        end
    endgenerate
`endif
`endif

    // Capture domain of one camera held in reset alone, released just after
    // a PCLK edge. With +plant=capture the first reset of camera 0 also
    // raises its crossing write, which the capture check must catch.
    reg planted_capture = 1'b0;

    task capture_reset(input integer camera, input real length_us);
        begin
`ifndef STANDIN
            case (camera)
                0: force dut.g_camera[0].u_capture.capture_rst_n = 1'b0;
                1: force dut.g_camera[1].u_capture.capture_rst_n = 1'b0;
                2: force dut.g_camera[2].u_capture.capture_rst_n = 1'b0;
                default: force dut.g_camera[3].u_capture.capture_rst_n = 1'b0;
            endcase
            if ($test$plusargs("plant=capture") && camera == 0 && !planted_capture) begin
                planted_capture = 1'b1;
                #(length_us * 500.0);
                force dut.g_camera[0].u_capture.sample_write = 1'b1;
                #100;
                release dut.g_camera[0].u_capture.sample_write;
                #(length_us * 500.0 - 100.0);
            end else begin
                #(length_us * 1000.0);
            end
            @(posedge cam_pclk[camera]);
            #0.1;
            case (camera)
                0: release dut.g_camera[0].u_capture.capture_rst_n;
                1: release dut.g_camera[1].u_capture.capture_rst_n;
                2: release dut.g_camera[2].u_capture.capture_rst_n;
                default: release dut.g_camera[3].u_capture.capture_rst_n;
            endcase
`else
            fail("capture resets need the RTL");
`endif
        end
    endtask

    // ------------------------------------------------------------------------
    // Ports of logic in reset
    // ------------------------------------------------------------------------

    always @(posedge clk_ref) begin
        if (rst_n && !rst_pix_n && (|cam_trig || imu_fsync))
            fail("trigger output high while the pix domain is in reset");
    end

    // Control outputs, each of which must be 0 or 1 once every domain has
    // left reset. X and Z only show in a four-state simulator (Icarus).
    reg [8*96:1] known_text;

    task check_known(input [8*16:1] name, input [3:0] value);
        begin
            if (^value === 1'bx) begin
                $sformat(known_text, "unknown control output after reset: %0s = %b", name, value);
                fail(known_text);
            end
        end
    endtask

    always @(posedge clk_ref) begin
        if (rst_n && rst_pix_n === 1'b1 && rst_core_n === 1'b1 && rst_usb_n === 1'b1) begin
            check_known("cam_trig",     cam_trig);
            check_known("imu_sclk",     {3'b000, imu_sclk});
            check_known("imu_cs_n",     {3'b000, imu_cs_n});
            check_known("imu_fsync",    {3'b000, imu_fsync});
            check_known("sda_clk",      {3'b000, sda_clk});
            check_known("sda_cke",      {3'b000, sda_cke});
            check_known("sda_ras_n",    {3'b000, sda_ras_n});
            check_known("sda_cas_n",    {3'b000, sda_cas_n});
            check_known("sda_we_n",     {3'b000, sda_we_n});
            check_known("sda_dqm",      {3'b000, sda_dqm});
            check_known("sdb_clk",      {3'b000, sdb_clk});
            check_known("sdb_cke",      {3'b000, sdb_cke});
            check_known("sdb_ras_n",    {3'b000, sdb_ras_n});
            check_known("sdb_cas_n",    {3'b000, sdb_cas_n});
            check_known("sdb_we_n",     {3'b000, sdb_we_n});
            check_known("sdb_dqm",      {3'b000, sdb_dqm});
            check_known("usb_wr_n",     {3'b000, usb_wr_n});
            check_known("usb_rd_n",     {3'b000, usb_rd_n});
            check_known("usb_oe_n",     {3'b000, usb_oe_n});
            check_known("usb_reset_n",  {3'b000, usb_reset_n});
            check_known("usb_wakeup_n", {3'b000, usb_wakeup_n});
            check_known("usb_siwu_n",   {3'b000, usb_siwu_n});
            check_known("led",          {2'b00, led});
        end
    end

    // transfers on usb_clk, whose edges are those of clk_usb
    always @(posedge usb_clk) begin
        if (!rst_usb_n && !usb_wr_n && !usb_txe_n)
            fail("word written while the usb domain is in reset");
        if ((!rst_usb_n || !rst_pix_n) && !usb_rd_n && !usb_rxf_n)
            fail("command word read while the pix or usb domain is in reset");
`ifndef STANDIN
        if (rst_n && dut.u_host_bridge.usb_side_n !== 1'b1 && !usb_rd_n && !usb_rxf_n)
            fail("command word read while the command crossing is in reset");
`endif
    end

    // Every usb reset holds the FT601 in reset for at least tRST (10 us, an
    // assumed figure of the interface timing budget), and the usb domain
    // leaves reset only after that reset has ended and usb_clk has run for
    // 256 pix cycles (5.12 us). A reset of the FT601 that ends after the
    // usb domain went into reset counts for that usb reset.
    real    ft601_low  = 0.0;
    real    ft601_high = -1.0;
    real    usb_fall   = 0.0;
    reg [8*96:1] ft601_text;

    always @(negedge usb_reset_n)
        ft601_low = $realtime;

    always @(posedge usb_reset_n) begin
        ft601_high = $realtime;
        $fwrite(log_file, "ft601 reset %0.3f %0.3f\n", ft601_low, $realtime);
        if ($realtime - ft601_low < 10000.0) begin
            $sformat(ft601_text, "FT601 reset of %0.3f us, shorter than tRST", ($realtime - ft601_low) / 1000.0);
            fail(ft601_text);
        end
    end

    always @(negedge rst_usb_n)
        usb_fall = $realtime;

    always @(posedge rst_usb_n) begin
        $fwrite(log_file, "usb domain %0.3f %0.3f\n", usb_fall, $realtime);
        if (ft601_high < usb_fall || usb_reset_n !== 1'b1) begin
            fail("usb domain released without an FT601 reset during its reset");
        end else if ($realtime - ft601_high < 5120.0) begin
            $sformat(ft601_text, "usb domain released %0.3f us after the FT601 reset, before 256 pix cycles",
                     ($realtime - ft601_high) / 1000.0);
            fail(ft601_text);
        end
    end

    // With +plant=command the command crossing is held in reset for 50 us
    // from +plant_at_us while the bridge keeps reading, which the check above
    // must catch.
`ifndef STANDIN
    real plant_at_us = 2000.0;

    initial begin
        if ($test$plusargs("plant=command")) begin
            if ($value$plusargs("plant_at_us=%f", plant_at_us)) ;
            #(plant_at_us * 1000.0);
            force dut.u_host_bridge.usb_side_n = 1'b0;
            force dut.u_host_bridge.cmd_up = 1'b1;
            #50000;
            release dut.u_host_bridge.usb_side_n;
            release dut.u_host_bridge.cmd_up;
        end
    end
`endif

    // Camera samples enter the crossing only while the capture side is out
    // of reset. The camera port has no handshake, so the crossing write is
    // the first point where a pixel is taken.
`ifndef STANDIN
    generate
        for (c = 0; c < 4; c = c + 1) begin : capture_check
            always @(posedge cam_pclk[c]) begin
                if (rst_n && dut.g_camera[c].u_capture.pclk_side_n !== 1'b1 && dut.g_camera[c].u_capture.sample_write)
                    fail("camera sample taken while its capture domain is in reset");
            end
        end
    endgenerate

    // Rows cut by the close of a frame. A loss that closes an active frame
    // whose row holds at least one pixel must close it at the frame, row and
    // column of a cut line of bench.cfg, which the model pads or keeps in the
    // same place, and the end of the run checks that every cut line was met.
    // A trigger that closes a row in progress is logged on its own line, and
    // the capture must take that trigger within 650 pix cycles (interface,
    // section 4.2). States 2 and 5 are S_ACTIVE and S_OPEN of cam_capture.
    generate
        for (c = 0; c < 4; c = c + 1) begin : cut_check
            reg      matched;
            reg      timing = 1'b0;
            integer  k_cut;
            integer  since_trigger = 0;
            reg [8*96:1] cut_text;

            wire row_open = rst_pix_n === 1'b1 && dut.g_camera[c].u_capture.state == 3'd2 &&
                            dut.g_camera[c].u_capture.col != 10'd0;

            always @(posedge clk_pix) begin
                since_trigger = dut.g_camera[c].u_capture.trigger ? 0 : since_trigger + 1;

                // loss close
                if (row_open && dut.g_camera[c].u_capture.lose_pending) begin
                    matched = 1'b0;
                    for (k_cut = 0; k_cut < cut_count && k_cut < MAX_RESETS; k_cut = k_cut + 1)
                        if (cut_camera[k_cut] == c && cut_frame[k_cut] == dut.g_camera[c].u_capture.frame_number &&
                            cut_row[k_cut] == dut.g_camera[c].u_capture.row &&
                            cut_column[k_cut] == dut.g_camera[c].u_capture.col) begin
                            matched = 1'b1;
                            cut_seen[k_cut] = 1'b1;
                        end
                    $fwrite(log_file, "cut camera %0d frame %0d row %0d column %0d %0.3f\n", c,
                            dut.g_camera[c].u_capture.frame_number, dut.g_camera[c].u_capture.row,
                            dut.g_camera[c].u_capture.col, $realtime);
                    if (!matched) begin
                        $sformat(cut_text, "camera %0d frame %0d cut by a loss in row %0d at column %0d, not as the scene",
                                 c, dut.g_camera[c].u_capture.frame_number, dut.g_camera[c].u_capture.row,
                                 dut.g_camera[c].u_capture.col);
                        fail(cut_text);
                    end

                // trigger close
                end else if (row_open && dut.g_camera[c].u_capture.trig_pending) begin
                    $fwrite(log_file, "trigger_cut camera %0d frame %0d row %0d column %0d %0.3f\n", c,
                            dut.g_camera[c].u_capture.frame_number, dut.g_camera[c].u_capture.row,
                            dut.g_camera[c].u_capture.col, $realtime);
                    timing = 1'b1;
                end

                // take of that trigger
                if (timing && dut.g_camera[c].u_capture.state == 3'd5) begin
                    timing = 1'b0;
                    $fwrite(log_file, "trigger_take camera %0d frame %0d after %0d pix cycles %0.3f\n", c,
                            dut.g_camera[c].u_capture.pending_frame, since_trigger, $realtime);
                    if (since_trigger > 650) begin
                        $sformat(cut_text, "camera %0d took trigger %0d %0d pix cycles after it, beyond 650", c,
                                 dut.g_camera[c].u_capture.pending_frame, since_trigger);
                        fail(cut_text);
                    end
                end
                if (rst_pix_n !== 1'b1)
                    timing = 1'b0;
            end
        end
    endgenerate

    // Release of a capture domain after its clock stopped. The edges are
    // counted from the first PCLK edge after a gap of more than 2 us, which
    // must find the domain in reset, and the domain must leave reset with
    // exactly the 16th. A count that passes 16 fails at once, and the end
    // of the run checks that every stop had its release counted.
    generate
        for (c = 0; c < 4; c = c + 1) begin : release_check
            real     last_edge = 0.0;
            integer  edges     = 0;
            integer  stops     = 0;
            integer  counted   = 0;
            reg      counting  = 1'b0;
            reg [8*96:1] release_text;

            always @(posedge cam_pclk[c]) begin
                if (rst_n && rst_pix_n === 1'b1 && $realtime - last_edge > 2000.0) begin
                    stops = stops + 1;
                    $fwrite(log_file, "pclk%0d restart %0.3f\n", c, $realtime);
                    if (dut.g_camera[c].u_capture.capture_rst_n === 1'b0) begin
                        counting = 1'b1;
                        edges    = 0;
                    end else begin
                        $sformat(release_text, "camera %0d restarted with its capture domain out of reset", c);
                        fail(release_text);
                    end
                end
                last_edge = $realtime;
                if (counting) begin
                    edges = edges + 1;
                    if (edges > 16) begin
                        $sformat(release_text, "capture domain of camera %0d still in reset after %0d PCLK edges",
                                 c, edges);
                        fail(release_text);
                        counting = 1'b0;
                    end
                end
            end

            always @(posedge dut.g_camera[c].u_capture.capture_rst_n) begin
                if (counting) begin
                    counting = 1'b0;
                    counted  = counted + 1;
                    $fwrite(log_file, "pclk%0d released after %0d edges %0.3f\n", c, edges, $realtime);
                    if (edges != 16) begin
                        $sformat(release_text, "capture domain of camera %0d released after %0d PCLK edges",
                                 c, edges);
                        fail(release_text);
                    end
                end
            end
        end
    endgenerate
`endif

    // ------------------------------------------------------------------------
    // Forced faults
    // ------------------------------------------------------------------------

    // Each fault holds its condition at the source for a window: the
    // detection buffer of the event merge full for every candidate (row
    // markers pass, so the manager keeps its grid-row count), the pyramid
    // FIFO full, or the mask crossing closed to offers (late_mask, and
    // mask_drop, held past the next grid row). bench.log gets one
    // line per window with the words or offers that met the held condition
    // and, for a late mask, whether the detector was waiting for a mask at
    // the end. With +fault_off the windows are logged and nothing is forced.
`ifndef STANDIN
`ifndef GATE
    reg  [3:0] hold_candidates = 4'd0;
    reg  [3:0] hold_pyramid    = 4'd0;
    reg  [3:0] hold_masks      = 4'd0;
    reg        fault_forcing   = 1'b1;
    reg  [3:0] buffer_forced   = 4'd0;
    wire [3:0] candidate_out;
    wire [3:0] pyramid_word;
    wire [3:0] mask_waiting;
    integer    fault_hits [0:3];

    generate
        for (c = 0; c < 4; c = c + 1) begin : fault_point
            assign candidate_out[c] = dut.det_valid[c] && !dut.det_marker[c];
            assign pyramid_word[c]  = dut.g_camera[c].u_pyramid.out_valid;
            assign mask_waiting[c]  = dut.g_camera[c].u_harris.cells.rep_state == 3'd2;

            // candidates pushed in the next pix cycle meet a full buffer
            always @(negedge clk_pix) begin
                if (hold_candidates[c] && candidate_out[c]) begin
                    if (fault_forcing) begin
                        force dut.u_event_mux.camera[c].buffer.full = 1'b1;
                        buffer_forced[c] = 1'b1;
                    end
                    fault_hits[c] = fault_hits[c] + 1;
                end else if (buffer_forced[c]) begin
                    release dut.u_event_mux.camera[c].buffer.full;
                    buffer_forced[c] = 1'b0;
                end
            end

            always @(hold_pyramid[c]) begin
                if (hold_pyramid[c] && fault_forcing)
                    force dut.g_camera[c].pyr_wr_full = 1'b1;
                else
                    release dut.g_camera[c].pyr_wr_full;
            end

            always @(negedge clk_pix) begin
                if (hold_pyramid[c] && pyramid_word[c])
                    fault_hits[c] = fault_hits[c] + 1;
            end

            always @(hold_masks[c]) begin
                if (hold_masks[c] && fault_forcing)
                    force dut.g_camera[c].u_mask.arrival_ready = 1'b0;
                else
                    release dut.g_camera[c].u_mask.arrival_ready;
            end

            always @(negedge clk_core) begin
                if (hold_masks[c] && dut.mx_valid[c])
                    fault_hits[c] = fault_hits[c] + 1;
            end
        end
    endgenerate

    generate
        for (c = 0; c < MAX_FAULTS; c = c + 1) begin : fault_window
            integer target;
            integer kind;
            real    started;

            initial begin
                #1;
                if (c < fault_count) begin
                    target = fault_camera[c];
                    kind = fault_kind[c];
                    if ($test$plusargs("fault_off"))
                        fault_forcing = 1'b0;
                    wait_until(fault_trig[c], fault_at[c]);
                    @(negedge clk_pix);
                    started = $realtime;
                    fault_hits[target] = 0;
                    if (kind == 0) hold_candidates[target] = 1'b1;
                    if (kind == 1) hold_pyramid[target] = 1'b1;
                    if (kind >= 2) hold_masks[target] = 1'b1;
                    #(fault_len[c] * 1000.0);
                    hold_candidates[target] = 1'b0;
                    hold_pyramid[target] = 1'b0;
                    hold_masks[target] = 1'b0;
                    @(negedge clk_pix);
                    $fwrite(log_file, "fault %0s %0d %0.3f %0.3f forced %0d hits %0d waiting %0d\n",
                            kind == 0 ? "detection_drop" : kind == 1 ? "pyramid_overflow" :
                            kind == 2 ? "late_mask" : "mask_drop",
                            target, started, $realtime, fault_forcing, fault_hits[target], mask_waiting[target]);
                    $fflush(log_file);
                end
            end
        end
    endgenerate
`endif
`endif

    // ------------------------------------------------------------------------
    // Track dispatch and engine results
    // ------------------------------------------------------------------------

    // Handshakes are sampled on the falling edge to stay clear of the core
    // flops, so a logged time is half a core cycle before the accepting edge.
`ifdef STANDIN
`elsif GATE
`else
    integer engine;

    always @(negedge clk_core) begin
        if (rst_core_n === 1'b1) begin
            for (engine = 0; engine < 4; engine = engine + 1) begin
                if (dut.trk_valid[engine] && dut.trk_ready[engine])
                    $fwrite(engine_log, "dispatch %0.3f %0d %0d %0d\n", $realtime, engine,
                            dut.trk_frame[16*engine +: 16], dut.trk_cell[8*engine +: 8]);
                if (dut.res_valid[engine] && dut.res_ready[engine])
                    $fwrite(engine_log, "result %0.3f %0d %0d %0d %0d %0d\n", $realtime, engine,
                            dut.res_frame[16*engine +: 16], dut.res_cell[8*engine +: 8],
                            dut.res_status[4*engine +: 4], dut.res_iterations[4*engine +: 4]);
            end
        end
    end

    // lane and patch read cycle accounting, written with +cycle_probe
    cycle_probe probe ();
`endif

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    integer total;
    integer summary;
    integer cut_index;

    task finish_run;
        begin
`ifndef STANDIN
            if (release_check[0].counted != release_check[0].stops ||
                release_check[1].counted != release_check[1].stops ||
                release_check[2].counted != release_check[2].stops ||
                release_check[3].counted != release_check[3].stops)
                fail("a PCLK stop without a counted capture release");
            for (cut_index = 0; cut_index < cut_count && cut_index < MAX_RESETS; cut_index = cut_index + 1)
                if (!cut_seen[cut_index])
                    fail("a cut row of the scene that the capture logic did not cut");
`endif
            if (resets_started < reset_count)
                fail("a reset of the scenario was never asserted");
            camera[0].model.report;
            camera[1].model.report;
            camera[2].model.report;
            camera[3].model.report;
            sdram_a.report;
            sdram_b.report;
            host.report;
            imu.report;
            total = bench_errors + cam_errors[0] + cam_errors[1] + cam_errors[2] + cam_errors[3] + sda_errors +
                    sdb_errors + usb_errors + imu_errors;
            $sformat(path, "%0s/summary.txt", bench_dir);
            summary = $fopen(path, "w");
            $fwrite(summary, "sim_time_ns %0.1f\n", $realtime);
            $fwrite(summary, "triggers %0d\n", trig_count);
            $fwrite(summary, "words_to_host %0d\n", usb_words_out);
            $fwrite(summary, "words_from_host %0d\n", usb_words_in);
            $fwrite(summary, "errors bench %0d camera %0d %0d %0d %0d sdram %0d %0d ft601 %0d imu %0d\n",
                    bench_errors, cam_errors[0], cam_errors[1], cam_errors[2], cam_errors[3], sda_errors,
                    sdb_errors, usb_errors, imu_errors);
            $fwrite(summary, "sdram_a %0d reads %0d writes %0d activates %0d refreshes\n", sdram_a.reads,
                    sdram_a.writes, sdram_a.activates, sdram_a.refreshes_total);
            $fwrite(summary, "sdram_b %0d reads %0d writes %0d activates %0d refreshes\n", sdram_b.reads,
                    sdram_b.writes, sdram_b.activates, sdram_b.refreshes_total);
            $fwrite(summary, "result %0s\n", total == 0 ? "PASS" : "FAIL");
            $fclose(summary);
            $fclose(log_file);
            $fclose(engine_log);
            $display("bench: %0d errors, %0s", total, total == 0 ? "PASS" : "FAIL");
            if (total != 0)
                $fatal(1, "bench: model errors");
            $finish;
        end
    endtask

    initial begin
        #1;
        wait_until(end_trigger, end_offset_us);
        finish_run;
    end

    // framing lost at the host ends the run, since no later word can be placed
    always @(posedge usb_framing_lost) begin
        #1000;
        finish_run;
    end

    initial begin
        #1;
        #(limit_ms * 1.0e6);
        fail("simulation time limit reached");
        finish_run;
    end

endmodule
