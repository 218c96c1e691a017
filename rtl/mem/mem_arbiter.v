// ============================================================================
// mem_arbiter.v
// Commit state, pyramid writes and patch reads
// ============================================================================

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
    wire [107:0] rows_q;
    wire [107:0] old_rows_q;
    wire [3:0]   old_lost_q;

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

    // per camera c and slot k at index 2c + k
    reg  [3:0]   slot_full;
    reg  [3:0]   slot_granted;
    reg  [1:0]   slot_level  [0:3];
    reg  [1:0]   slot_bank   [0:3];
    reg  [3:0]   slot_buffer;
    reg  [7:0]   slot_length [0:3];
    reg  [8:0]   slot_count  [0:3];
    reg  [9:0]   slot_line   [0:3];
    reg  [1:0]   drain_slot;

    wire [3:0]   slot_busy = slot_full | slot_granted;

    // FIFO heads
    wire [35:0]  head      [0:1];
    wire [1:0]   head_tag  [0:1];
    wire [1:0]   head_valid = ~pyr_rd_empty;

    assign head[0] = pyr_rd_data[35:0];
    assign head[1] = pyr_rd_data[71:36];
    assign head_tag[0] = head[0][35:34];
    assign head_tag[1] = head[1][35:34];

    // ------------------------------------------------------------------------
    // FIFO head decode
    // ------------------------------------------------------------------------

    reg  [1:0]   pop;
    reg  [1:0]   take_word;
    reg  [1:0]   take_row;
    reg  [1:0]   drop_partial;
    reg  [1:0]   ctl_want_close;
    reg  [1:0]   ctl_start;
    reg  [1:0]   ctl_close;
    reg  [1:0]   close_grant;

    // a frame marker takes effect one cycle after it is taken from the FIFO,
    // and the camera's FIFO head waits meanwhile
    reg  [1:0]   apply_start;
    reg  [1:0]   apply_close;
    reg  [15:0]  apply_frame [0:1];
    reg  [7:0]   apply_flags [0:1];
    reg  [1:0]   apply_lost;
    wire [1:0]   marker_pending = apply_start | apply_close;

    integer c;
    always @(*) begin
        for (c = 0; c < 2; c = c + 1) begin
            take_word[c]      = 1'b0;
            take_row[c]       = 1'b0;
            drop_partial[c]   = 1'b0;
            ctl_want_close[c] = 1'b0;
            ctl_start[c]      = 1'b0;
            pop[c]            = 1'b0;
            if (head_valid[c] & ~marker_pending[c]) begin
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
                    default: begin
                        // frame markers wait until every staged row is handed over
                        if (fill_active[c])
                            drop_partial[c] = 1'b1;
                        else if (slot_busy[2*c +: 2] == 2'b00) begin
                            if (cur_open[c])
                                ctl_want_close[c] = 1'b1;
                            else
                                ctl_start[c] = (head_tag[c] == TAG_START);
                        end
                    end
                endcase
            end
        end

        close_grant[0] = ctl_want_close[0];
        close_grant[1] = ctl_want_close[1] & ~ctl_want_close[0];

        for (c = 0; c < 2; c = c + 1) begin
            // a close without an open frame is dropped
            ctl_close[c] = close_grant[c] & (head_tag[c] == TAG_CLOSE);
            if (head_valid[c] & ~marker_pending[c] & (head_tag[c] == TAG_CLOSE) & ~fill_active[c] &
                (slot_busy[2*c +: 2] == 2'b00) & ~cur_open[c])
                pop[c] = 1'b1;
            if (ctl_start[c] | ctl_close[c])
                pop[c] = 1'b1;
        end
    end

    assign pyr_rd_en = pop;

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
    reg  [1:0]   write_bank;
    reg          write_buffer;
    reg  [8:0]   commit_count;
    reg  [7:0]   write_length;
    reg  [9:0]   write_line;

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
    wire [1:0]   level_next  = slot_level[index_next];
    wire [1:0]   bank_next   = slot_bank[index_next];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready  <= 1'b0;
            write_index  <= 2'd0;
            write_level  <= 2'd0;
            write_bank   <= 2'd0;
            write_buffer <= 1'b0;
            commit_count <= 9'd0;
            write_length <= 8'd0;
            write_line   <= 10'd0;
        end else begin
            write_ready  <= (want_next != 2'b00) & ~write_go;
            write_index  <= index_next;
            write_level  <= level_next;
            write_bank   <= bank_next;
            write_buffer <= slot_buffer[index_next];
            commit_count <= slot_count[index_next];
            write_length <= slot_length[index_next];
            write_line   <= slot_line[index_next];
        end
    end

    // ------------------------------------------------------------------------
    // Buffer state updates
    // ------------------------------------------------------------------------

    // The read checks use the registered state and their results are used
    // one cycle later. A slot whose state changes in the cycle of a check
    // (row write grant, frame start or close) is marked, and the results of
    // its ports are discarded for that cycle and computed again. A read is
    // therefore never issued on a state older than the last write granted
    // before it, which is the order of the write-first bypass.
    reg  [3:0] changed;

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

            // a row write handed to the command stream is started and
            // committed at once, because reads behind it see its data
            wire commit  = write_go & (write_camera == CAM_BIT) & (write_buffer == BUF_BIT);
            wire close   = apply_close[CAM] & (cur_frame[16*CAM] == BUF_BIT);
            wire start   = apply_start[CAM] & (apply_frame[CAM][0] == BUF_BIT);
            wire inherit = held_valid & closed & (held_frame == apply_frame[CAM] - 16'd2);

            assign held_valid_q[gs]          = held_valid;
            assign held_frame_q[16*gs +: 16] = held_frame;
            assign closed_q[gs]              = closed;
            assign lost_q[gs]                = lost;
            assign old_lost_q[gs]            = old_lost;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held_valid  <= 1'b0;
                    held_frame  <= 16'd0;
                    closed      <= 1'b0;
                    lost        <= 1'b0;
                    old_lost    <= 1'b0;
                    changed[gs] <= 1'b0;
                end else begin
                    changed[gs] <= commit | close | start;
                    if (start) begin
                        held_valid <= 1'b1;
                        held_frame <= apply_frame[CAM];
                        closed     <= 1'b0;
                        lost       <= 1'b0;
                        old_lost   <= inherit & lost;
                    end else if (close) begin
                        closed <= 1'b1;
                        lost   <= apply_lost[CAM];
                    end
                end
            end

            for (gl = 0; gl < 3; gl = gl + 1) begin : level
                reg [8:0] count;
                reg [8:0] old_count;

                assign rows_q[9*(3*gs + gl) +: 9]     = count;
                assign old_rows_q[9*(3*gs + gl) +: 9] = old_count;

                // rows of a level arrive in order, so the last row written
                // is the highest
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        count     <= 9'd0;
                        old_count <= 9'd0;
                    end else if (start) begin
                        count     <= 9'd0;
                        old_count <= inherit ? count : 9'd0;
                    end else if (commit & (write_level == gl))
                        count <= commit_count;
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
    reg  [9:0]  row_base   [0:1];

    always @(*) begin
        for (c = 0; c < 2; c = c + 1) begin
            row_number[c] = head[c][8:0];
            row_level[c]  = head[c][10:9];
            case (row_level[c])
                2'd0:    begin row_length[c] = 8'd160; row_base[c] = 10'd0;   row_ok[c] = (row_number[c] < 9'd480); end
                2'd1:    begin row_length[c] = 8'd80;  row_base[c] = 10'd128; row_ok[c] = (row_number[c] < 9'd240); end
                2'd2:    begin row_length[c] = 8'd40;  row_base[c] = 10'd192; row_ok[c] = (row_number[c] < 9'd120); end
                default: begin row_length[c] = 8'd40;  row_base[c] = 10'd192; row_ok[c] = 1'b0; end
            endcase
        end
    end

    integer k;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_open     <= 2'd0;
            cur_frame    <= 32'd0;
            seen_start   <= 2'd0;
            fill_active  <= 2'd0;
            fill_discard <= 2'd0;
            fill_slot    <= 2'd0;
            slot_full    <= 4'd0;
            slot_granted <= 4'd0;
            slot_buffer  <= 4'd0;
            drain_slot   <= 2'd0;
            write_turn   <= 1'b0;
            apply_start  <= 2'd0;
            apply_close  <= 2'd0;
            apply_lost   <= 2'd0;
            for (k = 0; k < 2; k = k + 1) begin
                fill_count[k]  <= 8'd0;
                fill_length[k] <= 8'd0;
                apply_frame[k] <= 16'd0;
                apply_flags[k] <= 8'd0;
            end
            for (k = 0; k < 4; k = k + 1) begin
                slot_level[k]  <= 2'd0;
                slot_bank[k]   <= 2'd0;
                slot_length[k] <= 8'd0;
                slot_count[k]  <= 9'd0;
                slot_line[k]   <= 10'd0;
            end
            close_valid  <= 1'b0;
            close_camera <= 2'd0;
            close_frame  <= 16'd0;
            close_flags  <= 8'd0;
        end else begin
            // frame markers
            apply_start <= ctl_start;
            apply_close <= close_grant;
            close_valid <= 1'b0;
            for (c = 0; c < 2; c = c + 1) begin
                apply_frame[c] <= head[c][15:0];
                apply_flags[c] <= (head_tag[c] == TAG_CLOSE) ? head[c][31:24] : FLAG_SHORT;
                apply_lost[c]  <= (head_tag[c] == TAG_CLOSE) & head[c][24];
                if (apply_close[c]) begin
                    cur_open[c]  <= 1'b0;
                    close_valid  <= 1'b1;
                    close_camera <= CAMERA_BASE + {1'b0, c[0]};
                    close_frame  <= cur_frame[16*c +: 16];
                    close_flags  <= apply_flags[c];
                end
                if (apply_start[c]) begin
                    cur_open[c]            <= 1'b1;
                    cur_frame[16*c +: 16]  <= apply_frame[c];
                    seen_start[c]          <= 1'b1;
                end
            end

            // staging fill
            for (c = 0; c < 2; c = c + 1) begin
                if (drop_partial[c])
                    fill_active[c] <= 1'b0;

                if (take_row[c]) begin
                    fill_active[c]  <= 1'b1;
                    // rows are dropped while the SDRAM initializes or no frame is open
                    fill_discard[c] <= ~row_ok[c] | ~cur_open[c] | ~mem_ready;
                    fill_count[c]   <= 8'd0;
                    fill_length[c]  <= row_length[c];
                    slot_level[2*c + fill_slot[c]]  <= row_level[c];
                    slot_bank[2*c + fill_slot[c]]   <= row_number[c][1:0];
                    slot_buffer[2*c + fill_slot[c]] <= cur_frame[16*c];
                    slot_length[2*c + fill_slot[c]] <= row_length[c];
                    slot_count[2*c + fill_slot[c]]  <= row_number[c] + 9'd1;
                    slot_line[2*c + fill_slot[c]]   <= row_base[c] + {3'd0, row_number[c][8:2]};
                end

                if (take_word[c]) begin
                    fill_count[c] <= fill_count[c] + 8'd1;
                    if (fill_count[c] == fill_length[c] - 8'd1) begin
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
            if (wd_request & (wd_tag[3:2] == 2'b10) & (wd_index == slot_length[wd_tag[1:0]] - 8'd1))
                slot_granted[wd_tag[1:0]] <= 1'b0;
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

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_camera <= 1'b0;
        else if (wd_request)
            stage_camera <= wd_tag[1];
    end

    assign wd_data = stage_camera ? stage_data[1] : stage_data[0];

    // ------------------------------------------------------------------------
    // Lane ports
    // ------------------------------------------------------------------------

    reg  [1:0]  port_state  [0:7];
    reg  [7:0]  port_template;
    reg  [15:0] port_target [0:7];
    reg  [1:0]  port_level  [0:7];
    reg  [8:0]  port_row    [0:7];
    reg  [7:0]  port_word   [0:7];
    reg  [2:0]  port_count  [0:7];
    reg  [11:0] port_line   [0:7];
    reg  [7:0]  port_checked;
    reg  [7:0]  port_compared;
    reg  [7:0]  port_read;
    reg  [7:0]  port_error;
    reg  [1:0]  port_code   [0:7];

    reg  [7:0]  rs_valid_q;
    reg  [7:0]  rs_last_q;
    reg  [15:0] rs_error_q;
    reg  [31:0] rs_data_q;

    assign rs_valid = rs_valid_q;
    assign rs_last  = rs_last_q;
    assign rs_error = rs_error_q;
    assign rs_data  = {8{rs_data_q}};

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : port_ready
            assign rq_ready[p] = (port_state[p] == PORT_IDLE);
        end
    endgenerate

    // Read check of every port against the registered buffer state, in two
    // register stages: the selected counts are compared first, and the
    // outcome is formed from the comparisons. The results of a slot are
    // discarded for two cycles after it changes.
    wire [7:0]  check_read;
    wire [7:0]  check_error;
    wire [15:0] check_code;
    reg  [3:0]  changed_before;
    wire [3:0]  stale = changed | changed_before;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            changed_before <= 4'd0;
        else
            changed_before <= changed;
    end

    generate
        for (p = 0; p < 8; p = p + 1) begin : check
            localparam CAM = p / 4;

            wire        buffer_bit = port_target[p][0];
            wire [1:0]  level      = port_level[p];
            wire [8:0]  rows_even  = (level == 2'd0) ? rows_q[9*(6*CAM)     +: 9] :
                                     (level == 2'd1) ? rows_q[9*(6*CAM + 1) +: 9] :
                                                       rows_q[9*(6*CAM + 2) +: 9];
            wire [8:0]  rows_odd   = (level == 2'd0) ? rows_q[9*(6*CAM + 3) +: 9] :
                                     (level == 2'd1) ? rows_q[9*(6*CAM + 4) +: 9] :
                                                       rows_q[9*(6*CAM + 5) +: 9];
            wire [8:0]  old_even   = (level == 2'd0) ? old_rows_q[9*(6*CAM)     +: 9] :
                                     (level == 2'd1) ? old_rows_q[9*(6*CAM + 1) +: 9] :
                                                       old_rows_q[9*(6*CAM + 2) +: 9];
            wire [8:0]  old_odd    = (level == 2'd0) ? old_rows_q[9*(6*CAM + 3) +: 9] :
                                     (level == 2'd1) ? old_rows_q[9*(6*CAM + 4) +: 9] :
                                                       old_rows_q[9*(6*CAM + 5) +: 9];
            wire [8:0]  count      = (level == 2'd3) ? 9'd0 : buffer_bit ? rows_odd : rows_even;
            wire [8:0]  old        = (level == 2'd3) ? 9'd0 : buffer_bit ? old_odd : old_even;
            wire [1:0]  slot       = {CAM[0], buffer_bit};
            wire [15:0] distance   = held_frame_q[16*slot +: 16] - port_target[p];

            // first stage
            reg not_started;
            reg same;
            reg after;
            reg below;
            reg below_old;
            reg closed;
            reg lost;
            reg old_lost;

            always @(posedge clk) begin
                not_started <= ~held_valid_q[slot] | distance[15];
                same        <= (distance == 16'd0);
                after       <= (distance == 16'd2);
                below       <= port_row[p] < count;
                below_old   <= port_row[p] < old;
                closed      <= closed_q[slot];
                lost        <= lost_q[slot];
                old_lost    <= old_lost_q[slot];
            end

            // frame not started: wait; frame held: read, wait or end; the
            // buffer taken by the frame two later: read rows it has not reached
            assign check_read[p]  = ~not_started & ((same & below) | (after & below_old & ~below));
            assign check_error[p] = ~not_started & ((same & ~below & closed) |
                                                   (after & ~(below_old & ~below)) |
                                                   (~same & ~after));
            assign check_code[2*p +: 2] =
                (port_template[p] | (after & below_old) | (~same & ~after)) ? ERR_TEMPLATE :
                (same ? lost : old_lost) ? ERR_LOST : ERR_SHORT;
        end
    endgenerate

    // Read grant: writes first. A port is picked two cycles ahead, first
    // among ports on another bank than the last access, then round robin,
    // and the pick is granted only if the port is still eligible then. The
    // two stages keep the eight-way choice off the grant path.
    integer q;
    reg  [7:0]  eligible;
    reg  [7:0]  preferred;
    reg  [7:0]  candidates;
    reg  [7:0]  upper;
    reg  [7:0]  chosen;
    reg  [2:0]  turn;
    reg  [7:0]  turn_mask;
    reg         pick_valid;
    reg  [2:0]  pick_port;
    reg  [2:0]  first_port;

    always @(*) begin
        for (q = 0; q < 8; q = q + 1) begin
            eligible[q]  = (port_state[q] == PORT_PENDING) & port_checked[q] & port_read[q] &
                           ~stale[{q[2], port_target[q][0]}];
            preferred[q] = eligible[q] & (port_row[q][1:0] != last_bank) &
                           ~(pick_valid & (pick_port == q[2:0]));
        end

        upper  = candidates & turn_mask;
        chosen = (upper != 8'd0) ? upper : candidates;
        first_port = 3'd0;
        for (q = 7; q >= 0; q = q - 1)
            if (chosen[q])
                first_port = q[2:0];
    end

    wire read_go = access_free & ~write_go & pick_valid & eligible[pick_port];
    wire [2:0] read_port = pick_port;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidates <= 8'd0;
            pick_valid <= 1'b0;
            pick_port  <= 3'd0;
            turn_mask  <= 8'hff;
        end else begin
            candidates <= (preferred != 8'd0) ? preferred :
                          eligible & ~({7'd0, pick_valid} << pick_port);
            pick_valid <= (candidates != 8'd0);
            pick_port  <= first_port;
            turn_mask  <= 8'hff << turn;
        end
    end

    // access register towards the controller; the grant is the point at
    // which the access takes its place in the command stream
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid  <= 1'b0;
            acc_write  <= 1'b0;
            acc_bank   <= 2'd0;
            acc_row    <= 12'd0;
            acc_column <= 8'd0;
            acc_count  <= 8'd0;
            acc_tag    <= 4'd0;
        end else if (access_free) begin
            acc_valid <= write_go | read_go;
            acc_write <= write_go;
            if (write_go) begin
                acc_bank   <= write_bank;
                acc_row    <= {write_camera, write_buffer, write_line};
                acc_column <= 8'd0;
                acc_count  <= write_length;
                acc_tag    <= {2'b10, write_index};
            end else begin
                acc_bank   <= port_row[read_port][1:0];
                acc_row    <= port_line[read_port];
                acc_column <= port_word[read_port];
                acc_count  <= {5'd0, port_count[read_port]};
                acc_tag    <= {1'b0, read_port};
            end
        end
    end

    // request decode
    reg  [15:0] request_target [0:7];
    reg  [9:0]  request_base   [0:7];
    reg  [1:0]  request_level  [0:7];
    reg  [8:0]  request_row    [0:7];

    always @(*) begin
        for (q = 0; q < 8; q = q + 1) begin
            request_level[q]  = rq_level[2*q +: 2];
            request_row[q]    = rq_row[9*q +: 9];
            request_target[q] = rq_frame[16*q +: 16] - {15'd0, rq_template[q]};
            request_base[q]   = (request_level[q] == 2'd0) ? 10'd0 :
                                (request_level[q] == 2'd1) ? 10'd128 : 10'd192;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (q = 0; q < 8; q = q + 1) begin
                port_state[q]  <= PORT_IDLE;
                port_target[q] <= 16'd0;
                port_level[q]  <= 2'd0;
                port_row[q]    <= 9'd0;
                port_word[q]   <= 8'd0;
                port_count[q]  <= 3'd0;
                port_line[q]   <= 12'd0;
                port_code[q]   <= 2'd0;
            end
            port_template <= 8'd0;
            port_checked  <= 8'd0;
            port_compared <= 8'd0;
            port_read     <= 8'd0;
            port_error    <= 8'd0;
            rs_valid_q    <= 8'd0;
            rs_last_q     <= 8'd0;
            rs_error_q    <= 16'd0;
            rs_data_q     <= 32'd0;
            turn          <= 3'd0;
            last_bank     <= 2'd0;
        end else begin
            if (read_go)
                turn <= read_port + 3'd1;
            if (write_go)
                last_bank <= write_bank;
            else if (read_go)
                last_bank <= port_row[read_port][1:0];

            rs_valid_q <= 8'd0;
            rs_last_q  <= 8'd0;
            rs_data_q  <= rd_data;

            for (q = 0; q < 8; q = q + 1) begin
                port_read[q]  <= check_read[q];
                port_error[q] <= check_error[q];
                port_code[q]  <= check_code[2*q +: 2];

                case (port_state[q])
                    PORT_IDLE: begin
                        port_checked[q]  <= 1'b0;
                        port_compared[q] <= 1'b0;
                        if (rq_valid[q]) begin
                            port_state[q]    <= PORT_PENDING;
                            port_template[q] <= rq_template[q];
                            port_target[q]   <= request_target[q];
                            port_level[q]    <= request_level[q];
                            port_row[q]      <= request_row[q];
                            port_word[q]     <= rq_word[8*q +: 8];
                            port_count[q]    <= rq_count[3*q +: 3];
                            port_line[q]     <= {q[2], request_target[q][0],
                                                 request_base[q] + {3'd0, request_row[q][8:2]}};
                        end
                    end
                    PORT_PENDING: begin
                        port_compared[q] <= 1'b1;
                        port_checked[q]  <= port_compared[q];
                        if (port_checked[q] & port_error[q] & ~stale[{q[2], port_target[q][0]}]) begin
                            port_state[q]      <= PORT_ISSUED;
                            rs_valid_q[q]      <= 1'b1;
                            rs_last_q[q]       <= 1'b1;
                            rs_error_q[2*q +: 2] <= port_code[q];
                        end else if (read_go & (read_port == q[2:0]))
                            port_state[q] <= PORT_ISSUED;
                    end
                    default: begin
                        if (rs_valid_q[q] & rs_last_q[q])
                            port_state[q] <= PORT_IDLE;
                        if (rd_valid & ~rd_tag[3] & (rd_tag[2:0] == q[2:0])) begin
                            rs_valid_q[q]      <= 1'b1;
                            rs_last_q[q]       <= rd_last;
                            rs_error_q[2*q +: 2] <= 2'd0;
                        end
                    end
                endcase
            end
        end
    end

endmodule
