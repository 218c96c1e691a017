// ============================================================================
// usb_io.v
// Registered I/O cells of the FT601 bus
// ============================================================================

module usb_io (
    input  wire        clk_usb,
    input  wire        rst_usb_n,

    inout  wire [31:0] usb_data,
    inout  wire [3:0]  usb_be,
    input  wire        usb_txe_n,
    input  wire        usb_rxf_n,
    output reg         usb_wr_n,
    output reg         usb_rd_n,
    output reg         usb_oe_n,

    input  wire        drive,
    input  wire [31:0] data_out,
    input  wire        wr_n,
    input  wire        rd_n,
    input  wire        oe_n,
    output reg  [31:0] data_in,
    output reg  [3:0]  be_in,
    output reg         txe_n_in,
    output reg         rxf_n_in
);

    reg [31:0] data_q;
    reg        drive_q;

    assign usb_data = drive_q ? data_q : 32'bz;
    assign usb_be   = drive_q ? 4'hF : 4'bz;

    // outputs
    always @(posedge clk_usb or negedge rst_usb_n) begin
        if (!rst_usb_n) begin
            usb_wr_n <= 1'b1;
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
            drive_q  <= 1'b0;
        end else begin
            usb_wr_n <= wr_n;
            usb_rd_n <= rd_n;
            usb_oe_n <= oe_n;
            drive_q  <= drive;
        end
    end

    always @(posedge clk_usb)
        data_q <= data_out;

    // inputs
    always @(posedge clk_usb or negedge rst_usb_n) begin
        if (!rst_usb_n) begin
            txe_n_in <= 1'b1;
            rxf_n_in <= 1'b1;
        end else begin
            txe_n_in <= usb_txe_n;
            rxf_n_in <= usb_rxf_n;
        end
    end

    always @(posedge clk_usb) begin
        data_in <= usb_data;
        be_in   <= usb_be;
    end

endmodule
