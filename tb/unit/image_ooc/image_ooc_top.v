// ============================================================================
// image_ooc_top.v
// Statistics and image path of one camera, without pads
// ============================================================================

module image_ooc_top (
    input  wire        clk_pix,
    input  wire        rst_pix_n,
    input  wire        px_valid,
    input  wire [9:0]  px_data,
    input  wire [9:0]  px_col,
    input  wire [8:0]  px_row,
    input  wire [15:0] px_frame,
    input  wire        px_sof,
    input  wire        px_eof,
    input  wire [9:0]  px_rows,
    input  wire [7:0]  px_flags,
    input  wire [31:0] trigger_number,
    input  wire        select_settled,
    input  wire [15:0] select_frame,
    input  wire        select_this,
    input  wire        fifo_pix_n,

    input  wire        clk_usb,
    input  wire        fifo_usb_n,
    input  wire        rd_en,
    output wire [35:0] rd_data,
    output wire        rd_empty,
    output wire        rd_whole,
    output wire        rd_up
);

    wire        st_valid;
    wire [15:0] st_frame;
    wire [9:0]  st_rows;
    wire [7:0]  st_flags;
    wire [18:0] st_full;
    wire        count_valid;
    wire [18:0] count_data;
    wire        count_last;

    frame_stats stats (
        .clk_pix     (clk_pix),
        .rst_pix_n   (rst_pix_n),
        .px_valid    (px_valid),
        .px_data     (px_data),
        .px_sof      (px_sof),
        .px_eof      (px_eof),
        .px_frame    (px_frame),
        .px_rows     (px_rows),
        .px_flags    (px_flags),
        .st_valid    (st_valid),
        .st_frame    (st_frame),
        .st_rows     (st_rows),
        .st_flags    (st_flags),
        .st_full     (st_full),
        .count_valid (count_valid),
        .count_data  (count_data),
        .count_last  (count_last)
    );

    wire        wr_en;
    wire [35:0] wr_data;
    wire [10:0] wr_level;
    wire        wr_up;

    image_writer #(.CAMERA(1)) writer (
        .clk_pix        (clk_pix),
        .rst_pix_n      (rst_pix_n),
        .px_valid       (px_valid),
        .px_data        (px_data),
        .px_col         (px_col),
        .px_row         (px_row),
        .px_frame       (px_frame),
        .px_sof         (px_sof),
        .px_eof         (px_eof),
        .trigger_number (trigger_number),
        .select_settled (select_settled),
        .select_frame   (select_frame),
        .select_this    (select_this),
        .st_valid       (st_valid),
        .st_frame       (st_frame),
        .st_rows        (st_rows),
        .st_flags       (st_flags),
        .st_full        (st_full),
        .count_valid    (count_valid),
        .count_data     (count_data),
        .count_last     (count_last),
        .wr_en          (wr_en),
        .wr_data        (wr_data),
        .wr_level       (wr_level),
        .wr_up          (wr_up)
    );

    image_fifo fifo (
        .wr_clk   (clk_pix),
        .wr_rst_n (fifo_pix_n),
        .wr_en    (wr_en),
        .wr_data  (wr_data),
        .wr_level (wr_level),
        .wr_up    (wr_up),
        .rd_clk   (clk_usb),
        .rd_rst_n (fifo_usb_n),
        .rd_en    (rd_en),
        .rd_data  (rd_data),
        .rd_empty (rd_empty),
        .rd_whole (rd_whole),
        .rd_up    (rd_up)
    );

endmodule
