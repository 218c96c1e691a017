// ============================================================================
// mask_xfer.v
// Reserved-cell mask crossing, core to pix
// ============================================================================

// An offer is taken into an arrival register, because the manager may be
// placed far away, and written from there in the next cycle. The mask bits
// cross through a small dual-clock RAM written in the core domain and read
// in the pix domain. Frame and row are held in core-domain registers under
// a request toggle, so the pix side samples them only after the
// synchronized edge, when they are stable. A row is marked present on
// the pix side only after the RAM write has completed, and the core side
// accepts the next row only after the acknowledge toggle has come back.
// Both toggles and both synchronizers are cleared by the joint reset, and the
// receivers start from 0, so a request raised in the first core cycle after
// release is seen as an edge.

module mask_xfer (
    // core side, joint reset of this crossing
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        mx_valid,
    output wire        mx_ready,
    input  wire [15:0] mx_frame,
    input  wire [3:0]  mx_row,
    input  wire [15:0] mx_bits,

    // pix side, joint reset of this crossing
    input  wire        clk_pix,
    input  wire        rst_pix_n,
    input  wire [15:0] mask_query_frame,
    input  wire [3:0]  mask_query_row,
    output reg         mask_query_ready,
    output reg  [15:0] mask_query_bits
);

    // ------------------------------------------------------------------------
    // Page RAM, page = frame parity
    // ------------------------------------------------------------------------

    reg [15:0] page_ram [0:31];

    reg        arrival_ready;
    reg        arrival_full;
    reg [15:0] arrival_frame;
    reg [3:0]  arrival_row;
    reg [15:0] arrival_bits;

    wire accept = mx_valid && arrival_ready;

    always @(posedge clk_core) begin
        if (accept) begin
            arrival_frame <= mx_frame;
            arrival_row   <= mx_row;
            arrival_bits  <= mx_bits;
        end
        if (arrival_full)
            page_ram[{arrival_frame[0], arrival_row}] <= arrival_bits;
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    reg        core_up;
    reg        request;
    reg        acknowledge;
    reg [15:0] held_frame;
    reg [3:0]  held_row;
    wire       ack_seen;

    sync_bit #(.STAGES(2)) ack_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (acknowledge),
        .q     (ack_seen)
    );

    assign mx_ready = arrival_ready;

    // The next offer is taken only after the row in the arrival register
    // has been written and its request acknowledged.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_up       <= 1'b0;
            request       <= 1'b0;
            arrival_ready <= 1'b0;
            arrival_full  <= 1'b0;
        end else begin
            core_up       <= 1'b1;
            arrival_full  <= accept;
            arrival_ready <= core_up && !accept && !arrival_full && (request == ack_seen);
            if (arrival_full)
                request <= ~request;
        end
    end

    // read on the pix side only after the request edge
    always @(posedge clk_core) begin
        if (arrival_full) begin
            held_frame <= arrival_frame;
            held_row   <= arrival_row;
        end
    end

    // ------------------------------------------------------------------------
    // Pix side
    // ------------------------------------------------------------------------

    reg [15:0] page_frame   [0:1];
    reg [1:0]  page_valid;
    reg [11:0] page_present [0:1];
    wire       request_seen;

    sync_bit #(.STAGES(2)) request_sync (
        .clk   (clk_pix),
        .rst_n (rst_pix_n),
        .d     (request),
        .q     (request_seen)
    );

    wire        arrived      = request_seen != acknowledge;
    wire        held_page    = held_frame[0];
    wire [11:0] held_onehot  = 12'd1 << held_row;
    wire        query_page   = mask_query_frame[0];
    wire [11:0] query_rows   = page_present[query_page];

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            acknowledge      <= 1'b0;
            page_valid       <= 2'b00;
            page_present[0]  <= 12'd0;
            page_present[1]  <= 12'd0;
            mask_query_ready <= 1'b0;
        end else begin
            // new row: a row of another frame takes the page over
            if (arrived) begin
                acknowledge <= request_seen;
                if (page_valid[held_page] && page_frame[held_page] == held_frame) begin
                    page_present[held_page] <= page_present[held_page] | held_onehot;
                end else begin
                    page_valid[held_page]   <= 1'b1;
                    page_present[held_page] <= held_onehot;
                end
            end

            // query answer, one cycle later
            mask_query_ready <= page_valid[query_page] &&
                                page_frame[query_page] == mask_query_frame &&
                                mask_query_row < 4'd12 &&
                                query_rows[mask_query_row];
        end
    end

    // page frames count only while their page is valid
    always @(posedge clk_pix) begin
        if (arrived && !(page_valid[held_page] && page_frame[held_page] == held_frame))
            page_frame[held_page] <= held_frame;
        mask_query_bits <= page_ram[{query_page, mask_query_row}];
    end

endmodule
