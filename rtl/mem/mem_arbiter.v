// ============================================================================
// mem_arbiter.v
// Commit state, pyramid writes and patch reads
// ============================================================================

// Kept as a module of its own through synthesis, so that abc9 maps it against
// its own longest path rather than the image's (flow/synth.sh flattens it).
(* keep_hierarchy *)
module mem_arbiter #(
    parameter [1:0] CAMERA_BASE = 2'd0
) (
    input  wire         clk,
    input  wire         rst_n,

    // pyramid FIFO read sides, camera CAMERA_BASE + k in slice k
    output wire [1:0]   pyr_rd_en,
    input  wire [71:0]  pyr_rd_data,
    input  wire [1:0]   pyr_rd_empty,

    // lane read ports, port 4e + {l0_pf, l0_rf, l1_pf, l1_rf} of engine e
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

    // frame progress to the track manager
    output reg          close_valid,
    output reg  [1:0]   close_camera,
    output reg  [15:0]  close_frame,
    output reg  [7:0]   close_flags,
    output wire [31:0]  start_frame,
    output wire [1:0]   start_valid,

    // sdram_ctrl
    input  wire         mem_ready,
    output reg          acc_valid,
    input  wire         acc_ready,
    output reg          acc_write,
    output reg  [1:0]   acc_bank,
    output reg  [11:0]  acc_row,
    output reg  [7:0]   acc_column,
    output reg  [7:0]   acc_count,
    output reg  [3:0]   acc_tag,
    input  wire         wd_request,
    input  wire [7:0]   wd_index,
    input  wire [3:0]   wd_tag,
    input  wire         wd_last,
    output wire [31:0]  wd_data,
    input  wire         rd_valid,
    input  wire         rd_last,
    input  wire [3:0]   rd_tag,
    input  wire [31:0]  rd_data
);

    localparam [1:0] TAG_DATA  = 2'b00;
    localparam [1:0] TAG_ROW   = 2'b01;
    localparam [1:0] TAG_START = 2'b10;
    localparam [1:0] TAG_CLOSE = 2'b11;

    localparam [7:0] FLAG_SHORT = 8'h02;

    localparam [1:0] PORT_IDLE    = 2'd0;
    localparam [1:0] PORT_PENDING = 2'd1;
    localparam [1:0] PORT_ISSUED  = 2'd2;

    localparam [1:0] ERR_SHORT    = 2'd1;
    localparam [1:0] ERR_TEMPLATE = 2'd2;
    localparam [1:0] ERR_LOST     = 2'd3;

    // ------------------------------------------------------------------------
    // Buffer state, slot s = 2 * camera + buffer, level l counts at 3s + l
    // ------------------------------------------------------------------------

    wire [3:0]   held_valid_q;
    wire [63:0]  held_frame_q;
    wire [3:0]   closed_q;
    wire [3:0]   lost_q;
    wire [3:0]   generation_q;
    wire [11:0]  empty_q;
    wire [11:0]  old_empty_q;
    wire [3:0]   old_lost_q;
    wire [3:0]   old_valid_q;

    reg  [1:0]   cur_open;
    reg  [31:0]  cur_frame;
    reg  [1:0]   seen_start;

    assign start_frame = cur_frame;
    assign start_valid = seen_start;

    // ------------------------------------------------------------------------
    // Row staging, two slots of 256 words per camera
    // ------------------------------------------------------------------------

    reg  [1:0]   fill_active;
    reg  [1:0]   fill_discard;
    reg  [1:0]   fill_slot;
    reg  [7:0]   fill_count  [0:1];
    reg  [7:0]   fill_length [0:1];
    // the next word taken ends the row, formed one word ahead
    reg  [1:0]   fill_last;

    // The row counts assume that the rows of a level arrive in order from
    // row 0. A row lost in the pyramid FIFO would leave a gap below the
    // count, so a row that does not follow the last one kept is dropped
    // with every later row of its level in that frame. next_row follows a
    // kept row one cycle late, to keep the word count compare off its
    // enables, and the row kept in the cycle before is compared directly.
    reg  [8:0]   next_row    [0:7];
    reg  [1:0]   row_next;
    reg  [1:0]   kept_valid;
    reg  [1:0]   kept_level  [0:1];
    reg  [8:0]   kept_next   [0:1];

    // per camera c and slot k at index 2c + k
    reg  [3:0]   slot_full;
    reg  [3:0]   slot_granted;
    reg  [1:0]   slot_level  [0:3];
    reg  [8:0]   slot_row    [0:3];
    reg  [3:0]   slot_buffer;
    reg  [1:0]   drain_slot;

    wire [3:0]   slot_busy = slot_full | slot_granted;

    // ------------------------------------------------------------------------
    // FIFO head registers
    // ------------------------------------------------------------------------

    // The pyramid FIFOs sit near their cameras, so their read words are
    // taken into a local head register, with a spare entry behind it, before
    // any decision sees them. The read enable then depends on two registers
    // only and the head decode starts at a local flip-flop. The spare entry
    // keeps one word per cycle flowing although the enable cannot see a pop
    // of the same cycle.
    reg  [35:0]  head        [0:1];
    reg  [35:0]  spare       [0:1];
    reg  [1:0]   head_valid;
    reg  [1:0]   spare_valid;
    reg  [1:0]   accept;
    wire [1:0]   head_tag    [0:1];
    wire [35:0]  fifo_word   [0:1];
    wire [1:0]   fifo_read   = ~pyr_rd_empty & accept;
    reg  [1:0]   pop;

    assign fifo_word[0] = pyr_rd_data[35:0];
    assign fifo_word[1] = pyr_rd_data[71:36];
    assign head_tag[0]  = head[0][35:34];
    assign head_tag[1]  = head[1][35:34];
    assign pyr_rd_en    = fifo_read;

    // accept is the complement of the next spare_valid, held low in reset
    always @(posedge clk or negedge rst_n) begin : head_stage
        integer c;
        if (!rst_n) begin
            head_valid  <= 2'b00;
            spare_valid <= 2'b00;
            accept      <= 2'b00;
        end else begin
            for (c = 0; c < 2; c = c + 1) begin
                if (~head_valid[c] | pop[c]) begin
                    head_valid[c]  <= spare_valid[c] | fifo_read[c];
                    spare_valid[c] <= 1'b0;
                    accept[c]      <= 1'b1;
                end else if (fifo_read[c]) begin
                    spare_valid[c] <= 1'b1;
                    accept[c]      <= 1'b0;
                end
            end
        end
    end

    // words without a valid flag are don't-care, so the spare loads freely
    always @(posedge clk) begin : head_words
        integer c;
        for (c = 0; c < 2; c = c + 1) begin
            if (~head_valid[c] | pop[c])
                head[c] <= spare_valid[c] ? spare[c] : fifo_word[c];
            if (~spare_valid[c])
                spare[c] <= fifo_word[c];
        end
    end

    // ------------------------------------------------------------------------
    // FIFO head decode
    // ------------------------------------------------------------------------

    reg  [1:0]   take_word;
    reg  [1:0]   take_row;
    reg  [1:0]   drop_partial;

    // A frame marker is decided one cycle before it leaves the head, and it
    // is applied one cycle after that, while the head waits. head_hold covers
    // both cycles, so the head enables see registers and the row decode only.
    // The decision stays valid for the cycle in which it is taken, because
    // no row of the camera can be taken or staged while a marker is at the
    // head and its frame changes only with the marker itself (checked below
    // in simulation).
    reg  [1:0]   marker_start;
    reg  [1:0]   marker_close;
    reg  [1:0]   marker_pop;
    reg  [1:0]   head_hold;

    reg  [1:0]   marker_seen;
    reg  [1:0]   marker_settled;
    reg  [1:0]   want_close;
    reg  [1:0]   close_grant;
    reg  [1:0]   start_next;
    reg  [1:0]   drop_next;

    reg  [1:0]   apply_start;
    reg  [1:0]   apply_close;
    reg  [15:0]  apply_frame [0:1];
    reg  [15:0]  apply_before [0:1];
    reg  [7:0]   apply_flags [0:1];
    reg  [1:0]   apply_lost;

    // rows and words
    always @(*) begin : fifo_take
        integer c;
        for (c = 0; c < 2; c = c + 1) begin
            take_word[c] = 1'b0;
            take_row[c]  = 1'b0;
            pop[c]       = marker_pop[c];
            if (head_valid[c] & ~head_hold[c]) begin
                case (head_tag[c])
                    TAG_DATA: begin
                        take_word[c] = fill_active[c];
                        pop[c]       = 1'b1;
                    end
                    TAG_ROW: begin
                        // a row start abandons a partial row and reuses its slot
                        take_row[c] = fill_active[c] | ~slot_busy[2*c + fill_slot[c]];
                        pop[c]      = take_row[c];
                    end
                    default: ;
                endcase
            end
        end
    end

    // Frame markers wait until every staged row is handed over. A start with
    // a frame still open closes that frame first, and a close without an open
    // frame is dropped. One camera closes at a time, camera 0 first.
    always @(*) begin : marker_decision
        integer c;
        for (c = 0; c < 2; c = c + 1) begin
            marker_seen[c]    = head_valid[c] & head_tag[c][1] & ~head_hold[c];
            marker_settled[c] = ~fill_active[c] & (slot_busy[2*c +: 2] == 2'b00);
            drop_partial[c]   = marker_seen[c] & fill_active[c];
            want_close[c]     = marker_seen[c] & marker_settled[c] & cur_open[c];
            start_next[c]     = marker_seen[c] & marker_settled[c] & ~cur_open[c] & (head_tag[c] == TAG_START);
            drop_next[c]      = marker_seen[c] & marker_settled[c] & ~cur_open[c] & (head_tag[c] == TAG_CLOSE);
        end
        close_grant[0] = want_close[0];
        close_grant[1] = want_close[1] & ~want_close[0];
    end

    always @(posedge clk or negedge rst_n) begin : marker_stage
        integer c;
        if (!rst_n) begin
            marker_start <= 2'b00;
            marker_close <= 2'b00;
            marker_pop   <= 2'b00;
            head_hold    <= 2'b00;
        end else begin
            for (c = 0; c < 2; c = c + 1) begin
                marker_start[c] <= start_next[c];
                marker_close[c] <= close_grant[c];
                marker_pop[c]   <= start_next[c] | drop_next[c] | (close_grant[c] & (head_tag[c] == TAG_CLOSE));
                head_hold[c]    <= start_next[c] | drop_next[c] | close_grant[c] |
                                   marker_start[c] | marker_close[c];
            end
        end
    end

`ifndef SYNTHESIS
    // marker decisions against the state of the cycle they are taken in, and
    // the last-word flag against its count. marker_armed arms every
    // simulation check of this module after a reset, because registers may
    // start from random values.
    reg marker_armed;
    reg marker_reset_seen;

    initial begin
        marker_armed      = 1'b0;
        marker_reset_seen = 1'b0;
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            marker_armed      <= 1'b0;
            marker_reset_seen <= 1'b1;
        end else begin
            marker_armed <= marker_reset_seen;
        end

    always @(posedge clk) begin : marker_check
        integer c;
        for (c = 0; c < 2; c = c + 1)
            if (marker_armed && (marker_start[c] | marker_close[c] | marker_pop[c]) &&
                (~head_valid[c] || ~head_tag[c][1] || fill_active[c] || (slot_busy[2*c +: 2] != 2'b00) ||
                 (marker_close[c] != cur_open[c]) ||
                 (marker_start[c] && (head_tag[c] != TAG_START)) ||
                 (~marker_start[c] && ~marker_close[c] && (head_tag[c] != TAG_CLOSE)))) begin
                $display("%m: ERROR frame marker of camera %0d taken on a changed state", c);
                $stop;
            end else if (marker_armed && fill_active[c] &&
                         (fill_last[c] !== (fill_count[c] == fill_length[c] - 8'd1))) begin
                $display("%m: ERROR last-word flag of camera %0d differs from its count", c);
                $stop;
            end
    end
`endif

    // ------------------------------------------------------------------------
    // Write grant
    // ------------------------------------------------------------------------

    reg          write_turn;
    reg  [1:0]   last_bank;

    // The row write to grant next is chosen one cycle ahead from registers.
    // After a grant the choice is void for one cycle, until the slot state
    // it was made from has been updated.
    reg          write_ready;
    reg  [1:0]   write_index;
    reg  [1:0]   write_level;
    reg  [8:0]   write_row;
    reg          write_buffer;

    wire         access_free  = ~acc_valid | acc_ready;
    wire         write_go     = access_free & write_ready;
    wire         write_camera = write_index[1];

    wire [3:0]   slot_open   = slot_full & ~slot_granted;
    wire [1:0]   drain_next  = drain_slot;
    wire         turn_next   = write_turn;

    wire [1:0]   want_next;
    assign want_next[0] = slot_open[{1'b0, drain_next[0]}];
    assign want_next[1] = slot_open[{1'b1, drain_next[1]}];

    wire         camera_next = (want_next == 2'b10) | ((want_next == 2'b11) & turn_next);
    wire [1:0]   index_next  = {camera_next, drain_next[camera_next]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_ready <= 1'b0;
        else
            write_ready <= (want_next != 2'b00) & ~write_go;
    end

    // fields of the chosen write, used only with write_ready
    always @(posedge clk) begin
        write_index  <= index_next;
        write_level  <= slot_level[index_next];
        write_row    <= slot_row[index_next];
        write_buffer <= slot_buffer[index_next];
    end

    // row geometry of the chosen write (specification, memory map)
    reg  [7:0]   write_length;
    reg  [9:0]   write_base;

    always @(*) begin
        case (write_level)
            2'd0:    begin write_length = 8'd160; write_base = 10'd0;   end
            2'd1:    begin write_length = 8'd80;  write_base = 10'd128; end
            default: begin write_length = 8'd40;  write_base = 10'd192; end
        endcase
    end

    wire [1:0]   write_bank   = write_row[1:0];
    wire [8:0]   commit_count = write_row + 9'd1;
    wire [9:0]   write_line   = write_base + {3'd0, write_row[8:2]};

    // ------------------------------------------------------------------------
    // Buffer state updates
    // ------------------------------------------------------------------------

    // slot_event marks a change of a slot (row write grant, frame start or
    // close) in the cycle it is made, changed the same one cycle later. The
    // shared read check uses both to void outcomes taken from an older state.
    reg  [3:0] changed;
    wire [3:0] slot_event;
    wire [3:0] slot_marker;

    // Row counts, one LUT memory per generation at address {slot, level}.
    // Rows of a level arrive in order, so the last row committed is the
    // highest, and a commit writes the count of its slot's generation.
    reg  [8:0]  count_memory_0 [0:15];
    reg  [8:0]  count_memory_1 [0:15];

    wire [1:0]  commit_slot       = {write_camera, write_buffer};
    wire [3:0]  commit_address    = {commit_slot, write_level};
    wire        commit_generation = generation_q[commit_slot];

    always @(posedge clk) begin
        if (write_go & ~commit_generation)
            count_memory_0[commit_address] <= commit_count;
        if (write_go & commit_generation)
            count_memory_1[commit_address] <= commit_count;
    end

    genvar gs, gl;
    generate
        for (gs = 0; gs < 4; gs = gs + 1) begin : buffer_state
            localparam       CAM     = gs / 2;
            localparam [0:0] CAM_BIT = (gs >= 2);
            localparam [0:0] BUF_BIT = (gs % 2 == 1);

            reg        held_valid;
            reg [15:0] held_frame;
            reg        closed;
            reg        lost;
            reg        old_lost;
            reg        old_valid;

            // a row write handed to the command stream is started and
            // committed at once, because reads behind it see its data
            wire commit  = write_go & (write_camera == CAM_BIT) & (write_buffer == BUF_BIT);
            wire close   = apply_close[CAM] & (cur_frame[16*CAM] == BUF_BIT);
            wire start   = apply_start[CAM] & (apply_frame[CAM][0] == BUF_BIT);
            wire inherit = held_valid & closed & (held_frame == apply_before[CAM]);

            // The old counts and lost flag are kept whole at a start, and
            // old_valid tells whether they belong to the frame two before.
            // This keeps the frame compare off the count state.
            assign slot_event[gs]            = commit | close | start;
            assign slot_marker[gs]           = close | start;
            assign held_valid_q[gs]          = held_valid;
            assign held_frame_q[16*gs +: 16] = held_frame;
            assign closed_q[gs]              = closed;
            assign lost_q[gs]                = lost;
            assign old_lost_q[gs]            = old_lost;
            assign old_valid_q[gs]           = old_valid;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held_valid  <= 1'b0;
                    held_frame  <= 16'd0;
                    closed      <= 1'b0;
                    lost        <= 1'b0;
                    old_lost    <= 1'b0;
                    old_valid   <= 1'b0;
                    changed[gs] <= 1'b0;
                end else begin
                    changed[gs] <= slot_event[gs];
                    if (start) begin
                        held_valid <= 1'b1;
                        held_frame <= apply_frame[CAM];
                        closed     <= 1'b0;
                        lost       <= 1'b0;
                        old_lost   <= lost;
                        old_valid  <= inherit;
                    end else if (close) begin
                        closed <= 1'b1;
                        lost   <= apply_lost[CAM];
                    end
                end
            end

            // a start turns the slot to the other count memory, and the
            // counts of the frame before stay in place as the old counts
            reg generation;

            assign generation_q[gs] = generation;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    generation <= 1'b0;
                else if (start)
                    generation <= ~generation;
            end

            // a level reads as zero rows until its first commit in the frame
            for (gl = 0; gl < 3; gl = gl + 1) begin : level
                reg empty;
                reg old_empty;

                assign empty_q[3*gs + gl]     = empty;
                assign old_empty_q[3*gs + gl] = old_empty;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        empty     <= 1'b1;
                        old_empty <= 1'b1;
                    end else if (start) begin
                        empty     <= 1'b1;
                        old_empty <= empty;
                    end else if (commit & (write_level == gl))
                        empty <= 1'b0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Camera and staging registers
    // ------------------------------------------------------------------------

    reg  [1:0]  row_ok;
    reg  [8:0]  row_number [0:1];
    reg  [1:0]  row_level  [0:1];
    reg  [7:0]  row_length [0:1];

    always @(*) begin : row_fields
        integer c;
        for (c = 0; c < 2; c = c + 1) begin
            row_number[c] = head[c][8:0];
            row_level[c]  = head[c][10:9];
            case (row_level[c])
                2'd0:    begin row_length[c] = 8'd160; row_ok[c] = (row_number[c] < 9'd480); end
                2'd1:    begin row_length[c] = 8'd80;  row_ok[c] = (row_number[c] < 9'd240); end
                2'd2:    begin row_length[c] = 8'd40;  row_ok[c] = (row_number[c] < 9'd120); end
                default: begin row_length[c] = 8'd40;  row_ok[c] = 1'b0; end
            endcase
            row_next[c] = (row_level[c] != 2'd3) &&
                          (row_number[c] == ((kept_valid[c] && kept_level[c] == row_level[c]) ?
                                             kept_next[c] : next_row[{c[0], row_level[c]}]));
        end
    end

    // A row is written with one access, so the last word of the access that
    // the controller flags is the last word of the row being drained.
    wire drain_last = wd_last;

`ifndef SYNTHESIS
    reg  drain_end;

    always @(*) begin
        case (slot_level[wd_tag[1:0]])
            2'd0:    drain_end = (wd_index == 8'd159);
            2'd1:    drain_end = (wd_index == 8'd79);
            default: drain_end = (wd_index == 8'd39);
        endcase
    end

    always @(posedge clk)
        if (marker_armed && wd_request && (wd_tag[3:2] == 2'b10) && (drain_last !== drain_end)) begin
            $display("%m: ERROR last word of row write %0d flagged at index %0d", wd_tag[1:0], wd_index);
            $stop;
        end
`endif

    always @(posedge clk or negedge rst_n) begin : frame_state
        integer c;
        if (!rst_n) begin
            cur_open     <= 2'd0;
            cur_frame    <= 32'd0;
            seen_start   <= 2'd0;
            fill_active  <= 2'd0;
            fill_slot    <= 2'd0;
            slot_full    <= 4'd0;
            slot_granted <= 4'd0;
            drain_slot   <= 2'd0;
            write_turn   <= 1'b0;
            apply_start  <= 2'd0;
            apply_close  <= 2'd0;
            close_valid  <= 1'b0;
            kept_valid   <= 2'd0;
        end else begin
            // frame markers
            apply_start <= marker_start;
            apply_close <= marker_close;
            close_valid <= 1'b0;
            for (c = 0; c < 2; c = c + 1) begin
                if (apply_close[c]) begin
                    cur_open[c] <= 1'b0;
                    close_valid <= 1'b1;
                end
                if (apply_start[c]) begin
                    cur_open[c]            <= 1'b1;
                    cur_frame[16*c +: 16]  <= apply_frame[c];
                    seen_start[c]          <= 1'b1;
                end
            end

            // staging fill
            for (c = 0; c < 2; c = c + 1) begin
                kept_valid[c] <= take_word[c] & fill_last[c] & ~fill_discard[c];
                if (drop_partial[c])
                    fill_active[c] <= 1'b0;

                if (take_row[c])
                    fill_active[c] <= 1'b1;

                if (take_word[c]) begin
                    if (fill_last[c]) begin
                        fill_active[c] <= 1'b0;
                        if (~fill_discard[c]) begin
                            slot_full[2*c + fill_slot[c]] <= 1'b1;
                            fill_slot[c] <= ~fill_slot[c];
                        end
                    end
                end
            end

            // write grant and slot release
            if (write_go) begin
                slot_granted[write_index] <= 1'b1;
                slot_full[write_index]    <= 1'b0;
                drain_slot[write_camera]  <= ~drain_slot[write_camera];
                write_turn                <= ~write_camera;
            end
            if (wd_request & (wd_tag[3:2] == 2'b10) & drain_last)
                slot_granted[wd_tag[1:0]] <= 1'b0;
        end
    end

    // Marker, close and staging fields carry no reset. The marker and close
    // fields are read only with apply_start, apply_close or close_valid, and
    // a row's fields are written when the row is taken, ahead of fill_active
    // and slot_full.
    always @(posedge clk) begin : frame_fields
        integer c;
        for (c = 0; c < 2; c = c + 1) begin
            apply_frame[c]  <= head[c][15:0];
            apply_before[c] <= head[c][15:0] - 16'd2;
            apply_flags[c]  <= (head_tag[c] == TAG_CLOSE) ? head[c][31:24] : FLAG_SHORT;
            apply_lost[c]   <= (head_tag[c] == TAG_CLOSE) & head[c][24];
            if (apply_close[c]) begin
                close_camera <= CAMERA_BASE + {1'b0, c[0]};
                close_frame  <= cur_frame[16*c +: 16];
                close_flags  <= apply_flags[c];
            end
        end

        for (c = 0; c < 2; c = c + 1) begin
            if (take_row[c]) begin
                // rows are dropped while the SDRAM initializes or no frame is open
                fill_discard[c] <= ~row_ok[c] | ~cur_open[c] | ~mem_ready | ~row_next[c];
                fill_count[c]   <= 8'd0;
                fill_length[c]  <= row_length[c];
                fill_last[c]    <= 1'b0;
                slot_level[2*c + fill_slot[c]]  <= row_level[c];
                slot_row[2*c + fill_slot[c]]    <= row_number[c];
                slot_buffer[2*c + fill_slot[c]] <= cur_frame[16*c];
            end
            if (take_word[c]) begin
                fill_count[c] <= fill_count[c] + 8'd1;
                fill_last[c]  <= (fill_count[c] == fill_length[c] - 8'd2);
            end
        end

        // row order per level, restarted by every frame start
        for (c = 0; c < 2; c = c + 1) begin
            kept_level[c] <= slot_level[2*c + fill_slot[c]];
            kept_next[c]  <= slot_row[2*c + fill_slot[c]] + 9'd1;
            if (apply_start[c]) begin
                next_row[{c[0], 2'd0}] <= 9'd0;
                next_row[{c[0], 2'd1}] <= 9'd0;
                next_row[{c[0], 2'd2}] <= 9'd0;
            end else if (kept_valid[c] & (kept_level[c] != 2'd3))
                next_row[{c[0], kept_level[c]}] <= kept_next[c];
        end
    end

    // ------------------------------------------------------------------------
    // Staging memories
    // ------------------------------------------------------------------------

    wire [31:0] stage_data [0:1];
    reg         stage_camera;

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : stage
            stage_ram buffer_ram (
                .clk           (clk),
                .write_enable  (take_word[g]),
                .write_address ({fill_slot[g], fill_count[g]}),
                .write_data    (head[g][31:0]),
                .read_enable   (wd_request),
                .read_address  ({wd_tag[0], wd_index}),
                .read_data     (stage_data[g])
            );
        end
    endgenerate

    always @(posedge clk)
        if (wd_request)
            stage_camera <= wd_tag[1];

    assign wd_data = stage_camera ? stage_data[1] : stage_data[0];

    // ------------------------------------------------------------------------
    // Lane ports
    // ------------------------------------------------------------------------

    reg  [1:0]  port_state  [0:7];
    reg  [7:0]  port_template;
    reg  [7:0]  port_buffer;
    // toggles with every request taken, so that an outcome checked for the
    // request before is dropped
    reg  [7:0]  port_epoch;
    reg  [15:0] port_frame  [0:7];
    reg  [1:0]  port_level  [0:7];
    reg  [8:0]  port_row    [0:7];
    reg  [7:0]  port_word   [0:7];
    reg  [2:0]  port_count  [0:7];
    reg  [7:0]  port_ready;
    reg  [7:0]  port_fail;
    // one-hot port of the read grant, picked ahead (read grant below)
    reg  [7:0]  grant_pick;
    reg  [1:0]  port_code   [0:7];

    reg  [7:0]  rs_valid_q;
    reg  [7:0]  rs_last_q;
    reg  [15:0] rs_error_q;
    reg  [31:0] rs_data_q;

    assign rs_valid = rs_valid_q;
    assign rs_last  = rs_last_q;
    assign rs_error = rs_error_q;
    assign rs_data  = {8{rs_data_q}};

    // A change of the slot that each port reads, in this cycle, and the
    // read grant of the port. access_free enters each port's outcome in its
    // last LUT, through port_void, so the grant decision stays off the deep
    // logic. grant_pick is one-hot, so the grant of a port needs its own
    // ready bit only (checked below in simulation).
    wire [7:0]  port_event;
    wire [7:0]  port_hit;
    wire [7:0]  port_marker;
    wire [7:0]  port_granted;
    wire [7:0]  port_void;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : port_wires
            localparam [0:0] CAM_BIT = (p >= 4);

            assign rq_ready[p]     = (port_state[p] == PORT_IDLE);
            assign port_hit[p]     = write_ready & (write_camera == CAM_BIT) & (write_buffer == port_buffer[p]);
            assign port_marker[p]  = slot_marker[{CAM_BIT, port_buffer[p]}];
            assign port_event[p]   = (port_hit[p] & access_free) | port_marker[p];
            assign port_granted[p] = access_free & ~write_ready & port_ready[p] & grant_pick[p];
            assign port_void[p]    = access_free & (port_hit[p] | (~write_ready & port_ready[p] & grant_pick[p]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Shared read check
    // ------------------------------------------------------------------------

    // The ports take turns at one check unit, one port a cycle. The unit
    // samples the registered buffer state in its second stage and writes an
    // outcome to the port in its fourth. A port holds a read or error
    // outcome only until the slot it reads changes (row write grant, frame
    // start or close), so a read is never granted on a state older than the
    // last write granted before it, which is the order of the write-first
    // bypass. A change between sampling and the write voids the outcome,
    // and the port is checked again at its next turn.
    reg  [2:0]  check_turn;

    // port fields
    reg         s1_valid;
    reg  [2:0]  s1_port;
    reg         s1_epoch;
    reg         s1_template;
    reg  [15:0] s1_frame;
    reg  [1:0]  s1_level;
    reg  [8:0]  s1_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_turn <= 3'd0;
            s1_valid   <= 1'b0;
        end else begin
            check_turn <= check_turn + 3'd1;
            s1_valid   <= (port_state[check_turn] == PORT_PENDING);
        end
    end

    always @(posedge clk) begin
        s1_port     <= check_turn;
        s1_epoch    <= port_epoch[check_turn];
        s1_template <= port_template[check_turn];
        s1_frame    <= port_frame[check_turn];
        s1_level    <= port_level[check_turn];
        s1_row      <= port_row[check_turn];
    end

    // state sample
    wire [1:0]  s1_slot       = {s1_port[2], s1_frame[0] ^ s1_template};
    wire [3:0]  s1_address    = {s1_slot, s1_level};
    wire [8:0]  s1_count_0    = count_memory_0[s1_address];
    wire [8:0]  s1_count_1    = count_memory_1[s1_address];
    wire        s1_generation = generation_q[s1_slot];
    wire [8:0]  s1_count      = s1_generation ? s1_count_1 : s1_count_0;
    wire [8:0]  s1_old        = s1_generation ? s1_count_0 : s1_count_1;
    wire [2:0]  s1_empty      = empty_q[3*s1_slot +: 3];
    wire [2:0]  s1_old_empty  = old_empty_q[3*s1_slot +: 3];

    // level 3 has no rows
    reg         s1_rows_valid;
    reg         s1_old_rows_valid;

    always @(*) begin
        case (s1_level)
            2'd0:    begin s1_rows_valid = ~s1_empty[0]; s1_old_rows_valid = ~s1_old_empty[0]; end
            2'd1:    begin s1_rows_valid = ~s1_empty[1]; s1_old_rows_valid = ~s1_old_empty[1]; end
            2'd2:    begin s1_rows_valid = ~s1_empty[2]; s1_old_rows_valid = ~s1_old_empty[2]; end
            default: begin s1_rows_valid = 1'b0;         s1_old_rows_valid = 1'b0;             end
        endcase
    end

    reg         s2_valid;
    reg  [2:0]  s2_port;
    reg         s2_epoch;
    reg         s2_template;
    reg  [1:0]  s2_slot;
    reg  [15:0] s2_target;
    reg  [15:0] s2_target_after;
    reg  [8:0]  s2_row;
    reg         s2_held_valid;
    reg  [15:0] s2_held_frame;
    reg         s2_closed;
    reg         s2_lost;
    reg         s2_old_lost;
    reg  [8:0]  s2_count;
    reg  [8:0]  s2_old;
    reg         s2_count_valid;
    reg         s2_old_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_port        <= s1_port;
        s2_epoch       <= s1_epoch;
        s2_template    <= s1_template;
        s2_slot        <= s1_slot;
        s2_target       <= s1_frame - {15'd0, s1_template};
        s2_target_after <= s1_frame + (s1_template ? 16'd1 : 16'd2);
        s2_row         <= s1_row;
        s2_held_valid  <= held_valid_q[s1_slot];
        s2_held_frame  <= held_frame_q[16*s1_slot +: 16];
        s2_closed      <= closed_q[s1_slot];
        s2_lost        <= lost_q[s1_slot];
        s2_old_lost    <= old_lost_q[s1_slot] & old_valid_q[s1_slot];
        s2_count_valid <= s1_rows_valid;
        s2_old_valid   <= old_valid_q[s1_slot] & s1_old_rows_valid;
        s2_count       <= s1_count;
        s2_old         <= s1_old;
    end

    // comparisons
    // only the sign of the distance is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] s2_distance = s2_held_frame - s2_target;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        s2_older    = s2_distance[15];

    reg         s3_template;
    reg         s3_fresh;
    reg  [7:0]  s3_match;
    reg         s3_not_started;
    reg         s3_same;
    reg         s3_after;
    reg         s3_below;
    reg         s3_below_old;
    reg         s3_closed;
    reg         s3_lost;
    reg         s3_old_lost;

    // The port answered by s3, decoded one cycle early. A port that takes a
    // new request in that cycle toggles its epoch, so the compare is made
    // against the epoch it will have.
    always @(posedge clk or negedge rst_n) begin : outcome_port
        integer q;
        if (!rst_n) begin
            s3_match <= 8'd0;
        end else begin
            for (q = 0; q < 8; q = q + 1)
                s3_match[q] <= s2_valid & (s2_port == q[2:0]) &
                               (s2_epoch == (port_epoch[q] ^ ((port_state[q] == PORT_IDLE) & rq_valid[q])));
        end
    end

    always @(posedge clk) begin
        s3_template    <= s2_template;
        // no change of the slot in the sample cycle (changed) or in this
        // one (slot_event, which is changed in the cycle of the outcome)
        s3_fresh       <= ~changed[s2_slot] & ~slot_event[s2_slot];
        s3_not_started <= ~s2_held_valid | s2_older;
        s3_same        <= (s2_held_frame == s2_target);
        s3_after       <= (s2_held_frame == s2_target_after);
        s3_below       <= s2_count_valid & (s2_row < s2_count);
        s3_below_old   <= s2_old_valid & (s2_row < s2_old);
        s3_closed      <= s2_closed;
        s3_lost        <= s2_lost;
        s3_old_lost    <= s2_old_lost;
    end

    // outcome: frame not started, wait; frame held, read, wait or end; the
    // buffer taken by the frame two later, read rows it has not reached
    wire        check_read  = ~s3_not_started & ((s3_same & s3_below) | (s3_after & s3_below_old & ~s3_below));
    wire        check_error = ~s3_not_started & ((s3_same & ~s3_below & s3_closed) |
                                                 (s3_after & ~(s3_below_old & ~s3_below)) |
                                                 (~s3_same & ~s3_after));
    wire [1:0]  check_code  = (s3_template | (s3_after & s3_below_old) | (~s3_same & ~s3_after)) ? ERR_TEMPLATE :
                              (s3_same ? s3_lost : s3_old_lost) ? ERR_LOST : ERR_SHORT;
    // the change in the cycle of the write is applied per port below
    wire        check_fresh = s3_fresh;

    // ------------------------------------------------------------------------
    // Read grant
    // ------------------------------------------------------------------------

    // Writes first. A port is picked three cycles ahead, first among ports
    // on another bank than the last access, then round robin, and the pick is
    // granted only if the port is still eligible then. The three stages keep
    // the eight-way choice and the field select off the grant path.
    reg  [7:0]  eligible;
    reg  [7:0]  preferred;
    reg  [7:0]  candidates;
    reg  [7:0]  upper;
    reg         upper_any;
    reg  [2:0]  upper_port;
    reg  [2:0]  lower_port;
    reg  [2:0]  turn;
    reg  [7:0]  turn_mask;
    reg  [7:0]  pick;
    reg  [2:0]  pick_port;
    reg  [2:0]  first_port;
    reg  [2:0]  grant_port;

    always @(*) begin : port_pick
        integer q;
        for (q = 0; q < 8; q = q + 1) begin
            eligible[q]  = port_ready[q];
            preferred[q] = eligible[q] & (port_row[q][1:0] != last_bank) & ~pick[q] & ~grant_pick[q];
        end

        // lowest candidate at or above the turn, else the lowest of all,
        // both formed at once and chosen last
        upper      = candidates & turn_mask;
        upper_any  = (upper != 8'd0);
        upper_port = 3'd0;
        lower_port = 3'd0;
        for (q = 7; q >= 0; q = q - 1) begin
            if (upper[q])
                upper_port = q[2:0];
            if (candidates[q])
                lower_port = q[2:0];
        end
        first_port = upper_any ? upper_port : lower_port;
    end

    // the pick is kept one-hot as well, to keep the grant shallow
    wire read_go = access_free & ~write_ready & ((eligible & grant_pick) != 8'd0);
    wire [2:0] read_port = grant_port;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidates <= 8'd0;
            pick       <= 8'd0;
            pick_port  <= 3'd0;
            grant_pick <= 8'd0;
            grant_port <= 3'd0;
            turn_mask  <= 8'hff;
        end else begin
            candidates <= (preferred != 8'd0) ? preferred : eligible & ~pick & ~grant_pick;
            pick       <= upper_any ? upper & (~upper + 8'd1) : candidates & (~candidates + 8'd1);
            pick_port  <= first_port;
            grant_pick <= pick;
            grant_port <= pick_port;
            turn_mask  <= 8'hff << turn;
        end
    end

    // Access fields of the picked port, one cycle ahead of its grant. A port
    // takes new fields only in PORT_IDLE, and its held outcome is written at
    // least four cycles after that, so the fields of an eligible port are the
    // ones sampled here. The check under the grant below asserts it.
    wire [2:0]  sample_port  = pick_port;
    wire [1:0]  sample_level = port_level[sample_port];
    wire [8:0]  sample_row   = port_row[sample_port];
    wire [9:0]  sample_base  = (sample_level == 2'd0) ? 10'd0 :
                               (sample_level == 2'd1) ? 10'd128 : 10'd192;

    reg  [1:0]  read_bank;
    reg         read_buffer;
    reg  [9:0]  read_line;
    reg  [7:0]  read_word;
    reg  [2:0]  read_count;

    always @(posedge clk) begin
        read_bank   <= sample_row[1:0];
        read_buffer <= port_buffer[sample_port];
        read_line   <= sample_base + {3'd0, sample_row[8:2]};
        read_word   <= port_word[sample_port];
        read_count  <= port_count[sample_port];
    end

    // access register towards the controller; the grant is the point at
    // which the access takes its place in the command stream
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acc_valid <= 1'b0;
        else if (access_free)
            acc_valid <= write_go | read_go;
    end

    // access fields, taken by the controller only with acc_valid
    always @(posedge clk) begin
        if (access_free) begin
            acc_write <= write_go;
            if (write_go) begin
                acc_bank   <= write_bank;
                acc_row    <= {write_camera, write_buffer, write_line};
                acc_column <= 8'd0;
                acc_count  <= write_length;
                acc_tag    <= {2'b10, write_index};
            end else begin
                acc_bank   <= read_bank;
                acc_row    <= {read_port[2], read_buffer, read_line};
                acc_column <= read_word;
                acc_count  <= {5'd0, read_count};
                acc_tag    <= {1'b0, read_port};
            end
        end
    end

`ifndef SYNTHESIS
    // grant fields against the port's own fields in the grant cycle, armed
    // after a reset like the marker checks
    wire [1:0]  live_level = port_level[read_port];
    wire [8:0]  live_row   = port_row[read_port];
    wire [9:0]  live_base  = (live_level == 2'd0) ? 10'd0 :
                             (live_level == 2'd1) ? 10'd128 : 10'd192;
    wire [23:0] live_fields = {live_row[1:0], port_buffer[read_port], live_base + {3'd0, live_row[8:2]},
                               port_word[read_port], port_count[read_port]};

    always @(posedge clk) begin
        if (marker_armed && read_go &&
            ({read_bank, read_buffer, read_line, read_word, read_count} !== live_fields ||
             port_state[read_port] != PORT_PENDING)) begin
            $display("%m: ERROR read of port %0d granted with stale fields", read_port);
            $stop;
        end
    end

    // Early forms of the outcome terms against the forms they replace. The
    // s3 port fields are kept for this check and the cycle probe only.
    reg         s3_valid;
    reg  [2:0]  s3_port;
    reg         s3_epoch;
    reg  [1:0]  s3_slot;
    reg         s3_dirty;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;

    always @(posedge clk) begin
        s3_port  <= s2_port;
        s3_epoch <= s2_epoch;
        s3_slot  <= s2_slot;
        s3_dirty <= changed[s2_slot];
    end

    always @(posedge clk) begin : outcome_check
        integer q;
        if (marker_armed) begin
            if ((grant_pick & (grant_pick - 8'd1)) != 8'd0) begin
                $display("%m: ERROR grant pick is not one-hot");
                $stop;
            end
            if (s3_valid && (s3_fresh !== ~(s3_dirty | changed[s3_slot]))) begin
                $display("%m: ERROR registered fresh flag differs from the slot changes");
                $stop;
            end
            for (q = 0; q < 8; q = q + 1)
                if ((port_state[q] == PORT_PENDING) &&
                    (s3_match[q] !== (s3_valid & (s3_port == q[2:0]) & (s3_epoch == port_epoch[q])))) begin
                    $display("%m: ERROR outcome port decode of port %0d differs from s3", q);
                    $stop;
                end
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------

    reg  [1:0]  request_level  [0:7];
    reg  [8:0]  request_row    [0:7];
    reg  [7:0]  request_buffer;

    always @(*) begin : request_fields
        integer q;
        for (q = 0; q < 8; q = q + 1) begin
            request_level[q]  = rq_level[2*q +: 2];
            request_row[q]    = rq_row[9*q +: 9];
            request_buffer[q] = rq_frame[16*q] ^ rq_template[q];
        end
    end

    always @(posedge clk or negedge rst_n) begin : port_states
        integer q;
        if (!rst_n) begin
            for (q = 0; q < 8; q = q + 1)
                port_state[q] <= PORT_IDLE;
            port_epoch    <= 8'd0;
            port_ready    <= 8'd0;
            port_fail     <= 8'd0;
            rs_valid_q    <= 8'd0;
            rs_last_q     <= 8'd0;
            rs_error_q    <= 16'd0;
            turn          <= 3'd0;
            last_bank     <= 2'd0;
        end else begin
            if (read_go)
                turn <= read_port + 3'd1;
            if (write_go)
                last_bank <= write_bank;
            else if (read_go)
                last_bank <= read_bank;

            rs_valid_q <= 8'd0;
            rs_last_q  <= 8'd0;

            for (q = 0; q < 8; q = q + 1) begin
                case (port_state[q])
                    PORT_IDLE: begin
                        port_ready[q] <= 1'b0;
                        port_fail[q]  <= 1'b0;
                        if (rq_valid[q]) begin
                            port_state[q] <= PORT_PENDING;
                            port_epoch[q] <= ~port_epoch[q];
                        end
                    end
                    PORT_PENDING: begin
                        // Outcome of the shared check, or the held one, voided
                        // by a change of the slot in this cycle. An outcome is
                        // never used twice, so a refusal sent or a read granted
                        // clears it.
                        port_ready[q] <= ~port_fail[q] & ~port_marker[q] & ~port_void[q] &
                                         (s3_match[q] ? check_fresh & check_read : port_ready[q]);
                        port_fail[q]  <= ~port_fail[q] & ~port_event[q] & ~port_granted[q] &
                                         s3_match[q] & check_fresh & check_error;

                        if (port_fail[q]) begin
                            port_state[q]        <= PORT_ISSUED;
                            rs_valid_q[q]        <= 1'b1;
                            rs_last_q[q]         <= 1'b1;
                            rs_error_q[2*q +: 2] <= port_code[q];
                        end else if (port_granted[q]) begin
                            port_state[q] <= PORT_ISSUED;
                        end
                    end
                    default: begin
                        port_ready[q] <= 1'b0;
                        port_fail[q]  <= 1'b0;
                        if (rs_valid_q[q] & rs_last_q[q])
                            port_state[q] <= PORT_IDLE;
                        if (rd_valid & ~rd_tag[3] & (rd_tag[2:0] == q[2:0])) begin
                            rs_valid_q[q]        <= 1'b1;
                            rs_last_q[q]         <= rd_last;
                            rs_error_q[2*q +: 2] <= 2'd0;
                        end
                    end
                endcase
            end
        end
    end

    // Request fields and the error code carry no reset. A port reads them
    // only in PORT_PENDING and later, and they are loaded on the way in.
    always @(posedge clk) begin : port_fields
        integer q;
        rs_data_q <= rd_data;
        for (q = 0; q < 8; q = q + 1) begin
            if (port_state[q] == PORT_IDLE && rq_valid[q]) begin
                port_template[q] <= rq_template[q];
                port_buffer[q]   <= request_buffer[q];
                port_frame[q]    <= rq_frame[16*q +: 16];
                port_level[q]    <= request_level[q];
                port_row[q]      <= request_row[q];
                port_word[q]     <= rq_word[8*q +: 8];
                port_count[q]    <= rq_count[3*q +: 3];
            end
            if ((port_state[q] == PORT_PENDING) && s3_match[q])
                port_code[q] <= check_code;
        end
    end

endmodule
