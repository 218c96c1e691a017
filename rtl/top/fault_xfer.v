// ============================================================================
// fault_xfer.v
// Camera fault flags, pix to core
// ============================================================================

// Faults raised in the pix domain are held in sticky bits until the toggle
// handshake is free, and then sent together, so no event is lost while a
// transfer is under way. A fault raised while the crossing is in reset is
// lost, because both sides and the pending bits restart cleared.

module fault_xfer (
    // pix side, joint reset of this crossing
    input  wire        clk_pix,
    input  wire        rst_pix_n,
    input  wire [3:0]  det_dropped,
    input  wire [3:0]  cand_dropped,
    input  wire [3:0]  pyr_lost,
    input  wire [3:0]  mask_late,

    // core side, joint reset of this crossing
    input  wire        clk_core,
    input  wire        rst_core_n,
    output reg  [11:0] fault_set
);

    // ------------------------------------------------------------------------
    // Pending flags, camera n in bits 3n + 2 .. 3n
    // ------------------------------------------------------------------------

    wire [11:0] raised;
    reg  [11:0] pending;
    wire        src_ready;
    wire        send = src_ready && (pending != 12'd0);

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_camera
            assign raised[3*n +: 3] = {mask_late[n], pyr_lost[n], det_dropped[n] | cand_dropped[n]};
        end
    endgenerate

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n)
            pending <= 12'd0;
        else
            pending <= (send ? 12'd0 : pending) | raised;
    end

    // ------------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------------

    wire        dst_valid;
    wire [11:0] dst_data;

    toggle_xfer #(.WIDTH(12)) flags (
        .src_clk   (clk_pix),
        .src_rst_n (rst_pix_n),
        .src_valid (pending != 12'd0),
        .src_ready (src_ready),
        .src_data  (pending),
        .dst_clk   (clk_core),
        .dst_rst_n (rst_core_n),
        .dst_valid (dst_valid),
        .dst_ready (1'b1),
        .dst_data  (dst_data)
    );

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            fault_set <= 12'd0;
        else
            fault_set <= dst_valid ? dst_data : 12'd0;
    end

endmodule
