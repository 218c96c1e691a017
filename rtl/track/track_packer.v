// ============================================================================
// track_packer.v
// Frame headers and track records into the core stream
// ============================================================================

// A packet is written only when the whole of it fits, judged from the write
// level of the stream FIFO two cycles after the previous packet, so the level
// already counts every word of that packet. The FIFO reports full while its
// write side is held in the joint reset, so such a packet is dropped, and a
// packet cut by that reset is counted as dropped too.

module track_packer #(
    parameter DEPTH_LOG2 = 9
) (
    input  wire        clk_core,
    input  wire        rst_core_n,

    // items from track_manager
    input  wire        pk_valid,
    output wire        pk_ready,
    input  wire [1:0]  pk_kind,
    input  wire [1:0]  pk_camera,
    input  wire [31:0] pk_frame,
    input  wire [31:0] pk_timestamp,
    input  wire [3:0]  pk_status,
    input  wire [7:0]  pk_cell,
    input  wire [15:0] pk_id,
    input  wire [7:0]  pk_age,
    input  wire [3:0]  pk_iterations,
    input  wire [20:0] pk_x,
    input  wire [20:0] pk_y,
    input  wire [15:0] pk_residual,
    input  wire        pk_lost_now,
    input  wire [15:0] pk_event_frame,
    input  wire [7:0]  pk_event_flags,

    // fault events, camera n in bits 3n + 2 .. 3n
    input  wire [11:0] fault_set,

    // core stream FIFO, joint reset of the crossing on each side
    input  wire        rst_stream_core_n,
    input  wire        clk_usb,
    input  wire        rst_stream_usb_n,
    input  wire        stream_rd_en,
    output wire [35:0] stream_rd_data,
    output wire        stream_rd_empty
);

    localparam [1:0] ITEM_RECORD = 2'd0;
    localparam [1:0] ITEM_HEADER = 2'd1;

    localparam [1:0] S_IDLE  = 2'd0;
    localparam [1:0] S_CHECK = 2'd1;
    localparam [1:0] S_WRITE = 2'd2;
    localparam [1:0] S_GAP   = 2'd3;

    localparam [DEPTH_LOG2:0] DEPTH = 1 << DEPTH_LOG2;

    // ------------------------------------------------------------------------
    // Stream FIFO
    // ------------------------------------------------------------------------

    reg                 wr_en;
    reg  [35:0]         wr_data;
    wire                wr_full;
    wire [DEPTH_LOG2:0] wr_level;

    async_fifo #(
        .WIDTH      (36),
        .DEPTH_LOG2 (DEPTH_LOG2)
    ) stream_fifo (
        .wr_clk   (clk_core),
        .wr_rst_n (rst_stream_core_n),
        .wr_en    (wr_en),
        .wr_data  (wr_data),
        .wr_full  (wr_full),
        .wr_level (wr_level),
        .rd_clk   (clk_usb),
        .rd_rst_n (rst_stream_usb_n),
        .rd_en    (stream_rd_en),
        .rd_data  (stream_rd_data),
        .rd_empty (stream_rd_empty)
    );

    // ------------------------------------------------------------------------
    // Item, drop counters
    // ------------------------------------------------------------------------

    reg [1:0]   state;
    reg         is_header;
    reg [1:0]   camera;
    reg [2:0]   word_index;
    reg [2:0]   last_index;
    reg [31:0]  words [0:6];
    reg         up;
    reg         ahead_drop;
    reg         dropped;
    reg         sent;
    reg [15:0]  record_drops [0:3];
    reg [7:0]   header_drops [0:3];
    reg [2:0]   fault_flags [0:3];
    reg [2:0]   fault_taken;
    reg [2:0]   fault_again;
    integer     i;
    integer     f;

    // room for a header (5 words) and a record (7 words), one cycle old
    reg                 room_header;
    reg                 room_record;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            room_header <= 1'b0;
            room_record <= 1'b0;
        end else begin
            room_header <= wr_level <= DEPTH - 5;
            room_record <= wr_level <= DEPTH - 7;
        end
    end

    wire fits = !wr_full && (is_header ? room_header : room_record);

    assign pk_ready = up && (state == S_IDLE);

    wire [15:0] record_drops_next = (record_drops[camera] == 16'hffff) ?
                                    16'hffff : record_drops[camera] + 16'd1;
    wire [7:0]  header_drops_next = (header_drops[camera] == 8'hff) ?
                                    8'hff : header_drops[camera] + 8'd1;

    wire [31:0] out_word = words[word_index];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            up         <= 1'b0;
            ahead_drop <= 1'b0;
            dropped    <= 1'b0;
            sent       <= 1'b0;
            state      <= S_IDLE;
            is_header  <= 1'b0;
            camera     <= 2'd0;
            word_index <= 3'd0;
            last_index <= 3'd0;
            wr_en      <= 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                record_drops[i] <= 16'd0;
                header_drops[i] <= 8'd0;
            end
        end else begin
            wr_en <= 1'b0;
            up    <= 1'b1;

            case (state)
            // item taken, its words loaded below
            S_IDLE: begin
                if (pk_ready && pk_valid) begin
                    camera     <= pk_camera;
                    is_header  <= pk_kind == ITEM_HEADER;
                    ahead_drop <= pk_kind != ITEM_HEADER && pk_kind != ITEM_RECORD;
                    word_index <= 3'd0;
                    last_index <= (pk_kind == ITEM_HEADER) ? 3'd4 : 3'd6;
                    state      <= S_CHECK;
                end
            end

            S_CHECK: begin
                if (fits && !ahead_drop) begin
                    state <= S_WRITE;
                end else begin
                    dropped <= 1'b1;
                    state   <= S_GAP;
                end
            end

            // the FIFO reports full only while its write side is in reset
            S_WRITE: begin
                if (wr_full) begin
                    dropped <= 1'b1;
                    state   <= S_GAP;
                end else begin
                    wr_en      <= 1'b1;
                    word_index <= word_index + 3'd1;
                    if (word_index == last_index) begin
                        sent  <= 1'b1;
                        state <= S_GAP;
                    end
                end
            end

            // The counts change here, from the registered outcome, so the
            // full flag of the FIFO reaches only the state and write enable.
            default: begin
                if (dropped) begin
                    if (is_header)
                        header_drops[camera] <= header_drops_next;
                    else
                        record_drops[camera] <= record_drops_next;
                end else if (sent && is_header) begin
                    record_drops[camera] <= 16'd0;
                    header_drops[camera] <= 8'd0;
                end
                dropped <= 1'b0;
                sent    <= 1'b0;
                state   <= S_IDLE;
            end
            endcase
        end
    end

    // packet words, loaded with their item and read only in S_WRITE
    always @(posedge clk_core) begin
        if (state == S_IDLE && pk_ready && pk_valid) begin
            words[0] <= (pk_kind == ITEM_HEADER) ?
                        {4'ha, 4'h1, 8'd4, pk_camera, 13'd0, pk_lost_now} :
                        {4'ha, 4'h2, 8'd6, pk_camera, 2'd0, pk_status, pk_cell};
            words[1] <= pk_frame;
            words[2] <= (pk_kind == ITEM_HEADER) ? pk_timestamp :
                        {pk_id, pk_age, 4'd0, pk_iterations};
            words[3] <= (pk_kind == ITEM_HEADER) ? {pk_event_frame, pk_event_flags, 8'd0} :
                        {{11{pk_x[20]}}, pk_x};
            words[4] <= {{11{pk_y[20]}}, pk_y};
            words[5] <= {pk_residual, 16'd0};
            words[6] <= pk_timestamp;
        end

        // Header word 4 takes the counts, which cannot change until sent,
        // and the fault flags as they stand at the check.
        if (state == S_CHECK && is_header)
            words[4] <= {record_drops[camera], header_drops[camera], 5'd0, fault_flags[camera]};

        if (state == S_WRITE)
            wr_data <= {3'd0, word_index == last_index, out_word};
    end

    // ------------------------------------------------------------------------
    // Fault flags
    // ------------------------------------------------------------------------

    // A sent header clears only the flags it carried. A fault of its camera
    // that arrives from the check on is noted in fault_again, because the
    // same flag may already be set and carried, and it stays for the
    // following header.
    wire       header_sent = (state == S_GAP) && sent && is_header;
    wire [2:0] fault_clear = fault_taken & ~fault_again;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fault_taken <= 3'd0;
            fault_again <= 3'd0;
            for (f = 0; f < 4; f = f + 1)
                fault_flags[f] <= 3'd0;
        end else begin
            if (state == S_CHECK && is_header) begin
                fault_taken <= fault_flags[camera];
                fault_again <= fault_set[3*camera +: 3];
            end else begin
                fault_again <= fault_again | fault_set[3*camera +: 3];
            end

            for (f = 0; f < 4; f = f + 1)
                fault_flags[f] <= (fault_flags[f] & ~((header_sent && camera == f[1:0]) ? fault_clear : 3'd0)) |
                                  fault_set[3*f +: 3];
        end
    end

endmodule
