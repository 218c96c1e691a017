// ============================================================================
// mem_ooc_top.v
// Arbiter and controller of one channel, without pads
// ============================================================================

module mem_ooc_top (
    input  wire         clk,
    input  wire         rst_n,
    output wire [1:0]   pyr_rd_en,
    input  wire [71:0]  pyr_rd_data,
    input  wire [1:0]   pyr_rd_empty,
    input  wire [7:0]   rq_valid,
    output wire [7:0]   rq_ready,
    input  wire [7:0]   rq_template,
    input  wire [127:0] rq_frame,
    input  wire [15:0]  rq_level,
    input  wire [71:0]  rq_row,
    input  wire [63:0]  rq_word,
    input  wire [23:0]  rq_count,
    output wire [7:0]   rs_valid,
    output wire [31:0]  rs_data,
    output wire [7:0]   rs_last,
    output wire [15:0]  rs_error,
    output wire         close_valid,
    output wire [1:0]   close_camera,
    output wire [15:0]  close_frame,
    output wire [7:0]   close_flags,
    output wire [31:0]  start_frame,
    output wire [1:0]   start_valid,
    output wire         io_cke,
    output wire         io_ras_n,
    output wire         io_cas_n,
    output wire         io_we_n,
    output wire [11:0]  io_a,
    output wire [1:0]   io_ba,
    output wire         io_dqm,
    output wire [31:0]  io_dq_out,
    output wire         io_dq_oe,
    input  wire [31:0]  io_dq_in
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
    wire [255:0] rs_data_all;

    assign rs_data = rs_data_all[31:0];

    mem_arbiter arbiter (
        .clk (clk), .rst_n (rst_n),
        .pyr_rd_en (pyr_rd_en), .pyr_rd_data (pyr_rd_data), .pyr_rd_empty (pyr_rd_empty),
        .rq_valid (rq_valid), .rq_ready (rq_ready), .rq_template (rq_template),
        .rq_frame (rq_frame), .rq_level (rq_level), .rq_row (rq_row), .rq_word (rq_word),
        .rq_count (rq_count), .rs_valid (rs_valid), .rs_data (rs_data_all), .rs_last (rs_last),
        .rs_error (rs_error), .close_valid (close_valid), .close_camera (close_camera),
        .close_frame (close_frame), .close_flags (close_flags), .start_frame (start_frame),
        .start_valid (start_valid), .mem_ready (mem_ready), .acc_valid (acc_valid),
        .acc_ready (acc_ready), .acc_write (acc_write), .acc_bank (acc_bank), .acc_row (acc_row),
        .acc_column (acc_column), .acc_count (acc_count), .acc_tag (acc_tag),
        .wd_request (wd_request), .wd_index (wd_index), .wd_tag (wd_tag), .wd_last (wd_last),
        .wd_data (wd_data), .rd_valid (rd_valid), .rd_last (rd_last), .rd_tag (rd_tag), .rd_data (rd_data)
    );

    sdram_ctrl controller (
        .clk (clk), .rst_n (rst_n),
        .acc_valid (acc_valid), .acc_ready (acc_ready), .acc_write (acc_write),
        .acc_bank (acc_bank), .acc_row (acc_row), .acc_column (acc_column),
        .acc_count (acc_count), .acc_tag (acc_tag), .wd_request (wd_request),
        .wd_index (wd_index), .wd_tag (wd_tag), .wd_last (wd_last), .wd_data (wd_data),
        .rd_valid (rd_valid),
        .rd_last (rd_last), .rd_tag (rd_tag), .rd_data (rd_data), .init_done (mem_ready),
        .io_cke (io_cke), .io_ras_n (io_ras_n), .io_cas_n (io_cas_n), .io_we_n (io_we_n),
        .io_a (io_a), .io_ba (io_ba), .io_dqm (io_dqm), .io_dq_out (io_dq_out),
        .io_dq_oe (io_dq_oe), .io_dq_in (io_dq_in)
    );

endmodule
