// ============================================================================
// mem_channel.v
// One SDRAM channel: arbiter, controller and pins
// ============================================================================

module mem_channel #(
    parameter [1:0] CAMERA_BASE      = 2'd0,
    parameter       CL               = 3,
    parameter       T_RCD            = 3,
    parameter       T_RP             = 3,
    parameter       T_RAS            = 6,
    parameter       T_RC             = 8,
    parameter       T_RRD            = 2,
    parameter       T_WR             = 2,
    parameter       T_MRD            = 2,
    parameter       T_RFC            = 8,
    parameter       REFRESH_INTERVAL = 1560,
    parameter       INIT_CYCLES      = 12500,
    parameter       READ_LATENCY     = CL + 2
) (
    input  wire         clk_core,
    input  wire         clk_mem_ph,
    input  wire         rst_core_n,

    // pyramid FIFO read sides
    output wire [1:0]   pyr_rd_en,
    input  wire [71:0]  pyr_rd_data,
    input  wire [1:0]   pyr_rd_empty,

    // lane read ports
    input  wire [7:0]   rq_valid,
    output wire [7:0]   rq_ready,
    input  wire [7:0]   rq_template,
    input  wire [127:0] rq_frame,
    input  wire [15:0]  rq_level,
    input  wire [71:0]  rq_row,
    input  wire [63:0]  rq_word,
    input  wire [23:0]  rq_count,
    output wire [7:0]   rs_valid,
    output wire [255:0] rs_data,
    output wire [7:0]   rs_last,
    output wire [15:0]  rs_error,

    // frame progress
    output wire         close_valid,
    output wire [1:0]   close_camera,
    output wire [15:0]  close_frame,
    output wire [7:0]   close_flags,
    output wire [31:0]  start_frame,
    output wire [1:0]   start_valid,

    // SDRAM pins
    inout  wire [31:0]  sd_dq,
    output wire [11:0]  sd_a,
    output wire [1:0]   sd_ba,
    output wire         sd_dqm,
    output wire         sd_clk,
    output wire         sd_cke,
    output wire         sd_ras_n,
    output wire         sd_cas_n,
    output wire         sd_we_n
);

    wire        mem_ready;
    wire        acc_valid;
    wire        acc_ready;
    wire        acc_write;
    wire [1:0]  acc_bank;
    wire [11:0] acc_row;
    wire [7:0]  acc_column;
    wire [7:0]  acc_count;
    wire [3:0]  acc_tag;
    wire        wd_request;
    wire [7:0]  wd_index;
    wire [3:0]  wd_tag;
    wire        wd_last;
    wire [31:0] wd_data;
    wire        rd_valid;
    wire        rd_last;
    wire [3:0]  rd_tag;
    wire [31:0] rd_data;

    wire        io_cke;
    wire        io_ras_n;
    wire        io_cas_n;
    wire        io_we_n;
    wire [11:0] io_a;
    wire [1:0]  io_ba;
    wire        io_dqm;
    wire [31:0] io_dq_out;
    wire        io_dq_oe;
    wire [31:0] io_dq_in;

    mem_arbiter #(
        .CAMERA_BASE (CAMERA_BASE)
    ) arbiter (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .pyr_rd_en    (pyr_rd_en),
        .pyr_rd_data  (pyr_rd_data),
        .pyr_rd_empty (pyr_rd_empty),
        .rq_valid     (rq_valid),
        .rq_ready     (rq_ready),
        .rq_template  (rq_template),
        .rq_frame     (rq_frame),
        .rq_level     (rq_level),
        .rq_row       (rq_row),
        .rq_word      (rq_word),
        .rq_count     (rq_count),
        .rs_valid     (rs_valid),
        .rs_data      (rs_data),
        .rs_last      (rs_last),
        .rs_error     (rs_error),
        .close_valid  (close_valid),
        .close_camera (close_camera),
        .close_frame  (close_frame),
        .close_flags  (close_flags),
        .start_frame  (start_frame),
        .start_valid  (start_valid),
        .mem_ready    (mem_ready),
        .acc_valid    (acc_valid),
        .acc_ready    (acc_ready),
        .acc_write    (acc_write),
        .acc_bank     (acc_bank),
        .acc_row      (acc_row),
        .acc_column   (acc_column),
        .acc_count    (acc_count),
        .acc_tag      (acc_tag),
        .wd_request   (wd_request),
        .wd_index     (wd_index),
        .wd_tag       (wd_tag),
        .wd_last      (wd_last),
        .wd_data      (wd_data),
        .rd_valid     (rd_valid),
        .rd_last      (rd_last),
        .rd_tag       (rd_tag),
        .rd_data      (rd_data)
    );

    sdram_ctrl #(
        .CL               (CL),
        .T_RCD            (T_RCD),
        .T_RP             (T_RP),
        .T_RAS            (T_RAS),
        .T_RC             (T_RC),
        .T_RRD            (T_RRD),
        .T_WR             (T_WR),
        .T_MRD            (T_MRD),
        .T_RFC            (T_RFC),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .INIT_CYCLES      (INIT_CYCLES),
        .READ_LATENCY     (READ_LATENCY),
        .TAG_WIDTH        (4)
    ) controller (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .acc_valid  (acc_valid),
        .acc_ready  (acc_ready),
        .acc_write  (acc_write),
        .acc_bank   (acc_bank),
        .acc_row    (acc_row),
        .acc_column (acc_column),
        .acc_count  (acc_count),
        .acc_tag    (acc_tag),
        .wd_request (wd_request),
        .wd_index   (wd_index),
        .wd_tag     (wd_tag),
        .wd_last    (wd_last),
        .wd_data    (wd_data),
        .rd_valid   (rd_valid),
        .rd_last    (rd_last),
        .rd_tag     (rd_tag),
        .rd_data    (rd_data),
        .init_done  (mem_ready),
        .io_cke     (io_cke),
        .io_ras_n   (io_ras_n),
        .io_cas_n   (io_cas_n),
        .io_we_n    (io_we_n),
        .io_a       (io_a),
        .io_ba      (io_ba),
        .io_dqm     (io_dqm),
        .io_dq_out  (io_dq_out),
        .io_dq_oe   (io_dq_oe),
        .io_dq_in   (io_dq_in)
    );

    sdram_io pins (
        .clk_core   (clk_core),
        .clk_mem_ph (clk_mem_ph),
        .rst_n      (rst_core_n),
        .io_cke     (io_cke),
        .io_ras_n   (io_ras_n),
        .io_cas_n   (io_cas_n),
        .io_we_n    (io_we_n),
        .io_a       (io_a),
        .io_ba      (io_ba),
        .io_dqm     (io_dqm),
        .io_dq_out  (io_dq_out),
        .io_dq_oe   (io_dq_oe),
        .io_dq_in   (io_dq_in),
        .sd_dq      (sd_dq),
        .sd_a       (sd_a),
        .sd_ba      (sd_ba),
        .sd_dqm     (sd_dqm),
        .sd_clk     (sd_clk),
        .sd_cke     (sd_cke),
        .sd_ras_n   (sd_ras_n),
        .sd_cas_n   (sd_cas_n),
        .sd_we_n    (sd_we_n)
    );

endmodule
