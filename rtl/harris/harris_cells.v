// ============================================================================
// harris_cells.v
// Cell winners, masks and grid-row reports
// ============================================================================

module harris_cells (
    input  wire        clk,
    input  wire        rst_n,

    // frame events from the pipeline
    input  wire        frame_open,
    input  wire [15:0] frame_number,
    input  wire        grid_done,
    input  wire        frame_close,
    input  wire [3:0]  close_count,

    // candidates
    input  wire        cand_valid,
    input  wire [34:0] cand_response,
    input  wire [9:0]  cand_x,
    input  wire [8:0]  cand_y,
    input  wire [3:0]  cand_column,

    // mask query
    output reg  [15:0] mask_query_frame,
    output reg  [3:0]  mask_query_row,
    input  wire        mask_query_ready,
    input  wire [15:0] mask_query_bits,

    // detections
    output reg         det_valid,
    output reg         det_marker,
    output reg  [15:0] det_frame,
    output reg  [7:0]  det_cell,
    output reg  [9:0]  det_x,
    output reg  [8:0]  det_y,
    output reg  [15:0] det_strength,

    // fault pulses
    output reg         cand_dropped,
    output reg         mask_late
);

    localparam [1:0] SET_FREE = 2'd0;
    localparam [1:0] SET_ACC  = 2'd1;
    localparam [1:0] SET_FULL = 2'd2;

    localparam [2:0] REP_IDLE = 3'd0;
    localparam [2:0] REP_SEEK = 3'd1;
    localparam [2:0] REP_MASK = 3'd2;
    localparam [2:0] REP_SCAN = 3'd3;
    localparam [2:0] REP_MARK = 3'd4;

    // ------------------------------------------------------------------------
    // Candidate sets
    // ------------------------------------------------------------------------

    reg [1:0]  set_state [0:1];
    reg [15:0] set_frame [0:1];
    reg [3:0]  set_row   [0:1];
    reg [15:0] set_valid [0:1];

    reg        acc_active;
    reg        acc_sel;
    reg [3:0]  acc_row;

    // winner memories, {response, x, y}
    reg [53:0] winners0 [0:15];
    reg [53:0] winners1 [0:15];

    reg        rep_sel;
    reg [3:0]  scan_column;

    wire [3:0]  read0_addr = (acc_active && !acc_sel) ? cand_column : scan_column;
    wire [3:0]  read1_addr = (acc_active &&  acc_sel) ? cand_column : scan_column;
    wire [53:0] read0 = winners0[read0_addr];
    wire [53:0] read1 = winners1[read1_addr];

    // The update of a cell takes two cycles, read then compare and write.
    // Candidates are at least three positions apart, so two never overlap.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [53:0] acc_entry  = acc_sel ? read1 : read0;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] acc_valids = acc_sel ? set_valid[1] : set_valid[0];

    reg         held_valid;
    reg         held_sel;
    reg  [34:0] held_response;
    reg  [9:0]  held_x;
    reg  [8:0]  held_y;
    reg  [3:0]  held_column;
    reg  [34:0] held_best;
    reg         held_taken;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            held_valid <= 1'b0;
        else
            held_valid <= cand_valid && acc_active;
    end

    always @(posedge clk) begin
        if (cand_valid) begin
            held_sel      <= acc_sel;
            held_response <= cand_response;
            held_x        <= cand_x;
            held_y        <= cand_y;
            held_column   <= cand_column;
            held_best     <= acc_entry[53:19];
            held_taken    <= acc_valids[cand_column];
        end
    end

    wire acc_write = held_valid && (!held_taken || ($signed(held_response) > $signed(held_best)));

    always @(posedge clk) begin
        if (acc_write && !held_sel)
            winners0[held_column] <= {held_response, held_x, held_y};
        if (acc_write && held_sel)
            winners1[held_column] <= {held_response, held_x, held_y};
    end

    // ------------------------------------------------------------------------
    // Frame records, indexed by the low bit of the frame number
    // ------------------------------------------------------------------------

    reg [15:0] info_frame  [0:1];
    reg        info_closed [0:1];
    reg [3:0]  info_count  [0:1];
    reg [11:0] info_drop   [0:1];

    reg [15:0] cur_frame;
    reg        open_pending;
    reg [15:0] open_frame;

    // ------------------------------------------------------------------------
    // Reporter state
    // ------------------------------------------------------------------------

    reg [2:0]  rep_state;
    reg [15:0] rep_frame;
    reg [3:0]  rep_row;
    reg        rep_from_set;
    reg [15:0] rep_mask;
    reg        query_settled;

    wire       rep_info_sel   = rep_frame[0];
    wire       rep_info_match = (info_frame[rep_info_sel] == rep_frame);
    wire       rep_dropped    = info_drop[rep_info_sel][rep_row];
    wire       rep_closed_out = info_closed[rep_info_sel] && (rep_row >= info_count[rep_info_sel]);

    wire       match0 = (set_state[0] == SET_FULL) && (set_frame[0] == rep_frame) && (set_row[0] == rep_row);
    wire       match1 = (set_state[1] == SET_FULL) && (set_frame[1] == rep_frame) && (set_row[1] == rep_row);

    wire       release_set = (rep_state == REP_MARK) && rep_from_set;

    // a set released in this cycle counts as free
    wire       free0 = (set_state[0] == SET_FREE) || (release_set && !rep_sel);
    wire       free1 = (set_state[1] == SET_FREE) || (release_set &&  rep_sel);
    wire       free_set_exists = free0 || free1;
    wire       free_set        = !free0;

    // strength is min(65535, R >> 16), R >> 16 held in entry bits 53..35
    /* verilator lint_off UNUSEDSIGNAL */
    wire [53:0] scan_entry    = rep_sel ? read1 : read0;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] scan_valids   = rep_sel ? set_valid[1] : set_valid[0];
    wire [15:0] scan_strength = scan_entry[53]              ? 16'd0 :
                                (scan_entry[52:51] != 2'b00) ? 16'hFFFF : scan_entry[50:35];

    // ------------------------------------------------------------------------
    // Set and record bookkeeping
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_state[0]   <= SET_FREE;
            set_state[1]   <= SET_FREE;
            set_frame[0]   <= 16'd0;
            set_frame[1]   <= 16'd0;
            set_row[0]     <= 4'd0;
            set_row[1]     <= 4'd0;
            set_valid[0]   <= 16'd0;
            set_valid[1]   <= 16'd0;
            acc_active     <= 1'b0;
            acc_sel        <= 1'b0;
            acc_row        <= 4'd0;
            info_frame[0]  <= 16'hFFFF;
            info_frame[1]  <= 16'hFFFF;
            info_closed[0] <= 1'b0;
            info_closed[1] <= 1'b0;
            info_count[0]  <= 4'd0;
            info_count[1]  <= 4'd0;
            info_drop[0]   <= 12'd0;
            info_drop[1]   <= 12'd0;
            open_pending   <= 1'b0;
        end else begin
            // set freed by the reporter
            if (release_set)
                set_state[rep_sel] <= SET_FREE;

            // candidate accepted
            if (acc_write)
                set_valid[held_sel][held_column] <= 1'b1;

            if (frame_open) begin
                // an unclosed accumulation is reused for the new frame
                info_frame[frame_number[0]]  <= frame_number;
                info_closed[frame_number[0]] <= 1'b0;
                info_count[frame_number[0]]  <= 4'd0;
                open_pending                 <= 1'b1;
                acc_row                      <= 4'd0;
                if (acc_active) begin
                    acc_active                 <= 1'b1;
                    set_state[acc_sel]         <= SET_ACC;
                    set_frame[acc_sel]         <= frame_number;
                    set_row[acc_sel]           <= 4'd0;
                    set_valid[acc_sel]         <= 16'd0;
                    info_drop[frame_number[0]] <= 12'd0;
                end else if (free_set_exists) begin
                    acc_active                 <= 1'b1;
                    acc_sel                    <= free_set;
                    set_state[free_set]        <= SET_ACC;
                    set_frame[free_set]        <= frame_number;
                    set_row[free_set]          <= 4'd0;
                    set_valid[free_set]        <= 16'd0;
                    info_drop[frame_number[0]] <= 12'd0;
                end else begin
                    acc_active                 <= 1'b0;
                    info_drop[frame_number[0]] <= 12'd1;
                end
            end else if (grid_done) begin
                // close the grid row, open the next one
                if (acc_active)
                    set_state[acc_sel] <= SET_FULL;
                acc_row <= acc_row + 4'd1;
                if (free_set_exists) begin
                    acc_active               <= 1'b1;
                    acc_sel                  <= free_set;
                    set_state[free_set]      <= SET_ACC;
                    set_frame[free_set]      <= cur_frame;
                    set_row[free_set]        <= acc_row + 4'd1;
                    set_valid[free_set]      <= 16'd0;
                end else begin
                    // both sets wait for masks, so this grid row is reported empty
                    acc_active                              <= 1'b0;
                    info_drop[cur_frame[0]][acc_row + 4'd1] <= 1'b1;
                end
            end else if (frame_close) begin
                if (acc_active)
                    set_state[acc_sel] <= (acc_row < close_count) ? SET_FULL : SET_FREE;
                acc_active                <= 1'b0;
                info_closed[cur_frame[0]] <= 1'b1;
                info_count[cur_frame[0]]  <= close_count;
            end

            if (rep_state == REP_IDLE && open_pending && !frame_open)
                open_pending <= 1'b0;
            else if (rep_state == REP_MARK && rep_row == 4'd11 && open_pending && !frame_open)
                open_pending <= 1'b0;
        end
    end

    // frame numbers, read only after a frame open
    always @(posedge clk) begin
        if (frame_open) begin
            cur_frame  <= frame_number;
            open_frame <= frame_number;
        end
    end

    // ------------------------------------------------------------------------
    // Reporter
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rep_state        <= REP_IDLE;
            rep_frame        <= 16'd0;
            rep_row          <= 4'd0;
            rep_sel          <= 1'b0;
            rep_from_set     <= 1'b0;
            scan_column      <= 4'd0;
            query_settled    <= 1'b0;
            mask_query_frame <= 16'd0;
            mask_query_row   <= 4'd0;
            det_valid        <= 1'b0;
        end else begin
            det_valid <= 1'b0;

            mask_query_frame <= rep_frame;
            mask_query_row   <= rep_row;
            query_settled    <= (mask_query_frame == rep_frame) && (mask_query_row == rep_row);

            case (rep_state)
                REP_IDLE: begin
                    if (open_pending && !frame_open) begin
                        rep_frame <= open_frame;
                        rep_row   <= 4'd0;
                        rep_state <= REP_SEEK;
                    end
                end

                REP_SEEK: begin
                    if (match0 || match1) begin
                        rep_sel      <= match1;
                        rep_from_set <= 1'b1;
                        rep_state    <= REP_MASK;
                    end else if (!rep_info_match || rep_dropped || rep_closed_out) begin
                        rep_from_set <= 1'b0;
                        rep_state    <= REP_MARK;
                    end
                end

                REP_MASK: begin
                    if (query_settled && mask_query_ready &&
                        mask_query_frame == rep_frame && mask_query_row == rep_row) begin
                        scan_column <= 4'd0;
                        rep_state   <= REP_SCAN;
                    end
                end

                REP_SCAN: begin
                    if (scan_valids[scan_column] && !rep_mask[scan_column])
                        det_valid <= 1'b1;
                    scan_column <= scan_column + 4'd1;
                    if (scan_column == 4'd15)
                        rep_state <= REP_MARK;
                end

                REP_MARK: begin
                    det_valid <= 1'b1;
                    if (rep_row == 4'd11) begin
                        rep_row <= 4'd0;
                        if (open_pending && !frame_open) begin
                            rep_frame <= open_frame;
                            rep_state <= REP_SEEK;
                        end else begin
                            rep_state <= REP_IDLE;
                        end
                    end else begin
                        rep_row   <= rep_row + 4'd1;
                        rep_state <= REP_SEEK;
                    end
                end

                default: rep_state <= REP_IDLE;
            endcase
        end
    end

    // The detection fields and the held mask are loaded in every cycle of
    // their state. Only the last load, in the cycle that raises det_valid or
    // leaves the state, is ever read.
    always @(posedge clk) begin
        if (rep_state == REP_MASK)
            rep_mask <= mask_query_bits;

        if (rep_state == REP_SCAN) begin
            det_marker   <= 1'b0;
            det_frame    <= rep_frame;
            det_cell     <= {rep_row, scan_column};
            det_x        <= scan_entry[18:9];
            det_y        <= scan_entry[8:0];
            det_strength <= scan_strength;
        end else if (rep_state == REP_MARK) begin
            det_marker   <= 1'b1;
            det_frame    <= rep_frame;
            det_cell     <= {rep_row, 4'd0};
            det_x        <= 10'd0;
            det_y        <= 9'd0;
            det_strength <= 16'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Fault pulses
    // ------------------------------------------------------------------------

    // A grid row that starts while both sets wait for masks is dropped, and a
    // candidate with no accumulating set belongs to it. The late mask is
    // flagged only once the frame completes such a grid row, because only
    // then does the report differ from one made with the mask.
    wire dropped_done = !frame_open && !acc_active &&
                        (grid_done || (frame_close && acc_row < close_count));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_dropped <= 1'b0;
            mask_late    <= 1'b0;
        end else begin
            cand_dropped <= cand_valid && !acc_active;
            mask_late    <= dropped_done;
        end
    end

endmodule
