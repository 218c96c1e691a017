// ============================================================================
// track_manager.v
// Track tables, prediction, masks and engine dispatch
// ============================================================================

// The tables of a camera are double-buffered by frame parity. An entry is
// copied into an in-flight slot when it is dispatched, so the table cell is
// free from that moment on. Frame D is dispatched only after frame D - 1 has
// been dispatched whole, and a mask row of frame D + 1 is final only after
// the frame-D rows up to three below it have been dispatched. Every write
// into the buffer shared by frames D and D + 2 therefore lands in a row whose
// frame-D entries have all left the table:
//   - a result of frame D + 1 exists only once frame D + 1 dispatches, which
//     follows the last dispatch of frame D;
//   - a detection of frame D + 1 in grid row g follows the mask of row g of
//     frame D + 1, which waits until rows 0 to min(g + 3, 11) of frame D have
//     been dispatched and finished.
// A prediction that reaches a cell the dispatcher has already passed in the
// frame being dispatched cannot be refined any more, so it ends merged (or
// camera-lost in a lost frame) instead of being written.

module track_manager #(
    parameter SLOT_LOG2  = 3,
    parameter DEFER_LOG2 = 9
) (
    input  wire           clk_core,
    input  wire           rst_core_n,

    // frame events from the pix domain
    output wire           ev_rd_en,
    input  wire [71:0]    ev_rd_data,
    input  wire           ev_rd_empty,

    // frame closes from mem_arbiter
    input  wire           close_valid,
    input  wire [1:0]     close_camera,
    input  wire [15:0]    close_frame,
    input  wire [7:0]     close_flags,

    // dispatch, engine n in slice n
    output wire [3:0]     trk_valid,
    input  wire [3:0]     trk_ready,
    output wire [63:0]    trk_frame,
    output wire [31:0]    trk_cell,
    output wire [79:0]    trk_prev_x,
    output wire [79:0]    trk_prev_y,
    output wire [79:0]    trk_pred_x,
    output wire [79:0]    trk_pred_y,
    output wire [15:0]    trk_cap,
    output wire [31:0]    trk_epsilon,
    output wire [127:0]   trk_min_trace,

    // results, engine n in slice n
    input  wire [3:0]     res_valid,
    output wire [3:0]     res_ready,
    input  wire [63:0]    res_frame,
    input  wire [31:0]    res_cell,
    input  wire [15:0]    res_status,
    input  wire [79:0]    res_x,
    input  wire [79:0]    res_y,
    input  wire [63:0]    res_residual,
    input  wire [15:0]    res_iterations,

    // masks, camera n in slice n
    output wire [3:0]     mx_valid,
    input  wire [3:0]     mx_ready,
    output wire [63:0]    mx_frame,
    output wire [15:0]    mx_row,
    output wire [63:0]    mx_bits,

    // items to track_packer
    output reg            pk_valid,
    input  wire           pk_ready,
    output reg  [1:0]     pk_kind,
    output reg  [1:0]     pk_camera,
    output reg  [31:0]    pk_frame,
    output reg  [31:0]    pk_timestamp,
    output reg  [3:0]     pk_status,
    output reg  [7:0]     pk_cell,
    output reg  [15:0]    pk_id,
    output reg  [7:0]     pk_age,
    output reg  [3:0]     pk_iterations,
    output reg  [20:0]    pk_x,
    output reg  [20:0]    pk_y,
    output reg  [15:0]    pk_residual,
    output reg            pk_lost_now,
    output reg  [15:0]    pk_event_frame,
    output reg  [7:0]     pk_event_flags
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam SLOTS      = 1 << SLOT_LOG2;
    localparam DEFER_SIZE = 1 << DEFER_LOG2;

    localparam [1:0] ITEM_RECORD = 2'd0;
    localparam [1:0] ITEM_HEADER = 2'd1;
    localparam [1:0] ITEM_DROP   = 2'd2;

    localparam [3:0] ST_NEW        = 4'd0;
    localparam [3:0] ST_CONVERGED  = 4'd1;
    localparam [3:0] ST_CAP        = 4'd2;
    localparam [3:0] ST_OUT        = 4'd3;
    localparam [3:0] ST_CAM_LOST   = 4'd7;
    localparam [3:0] ST_MERGED     = 4'd8;

    localparam [3:0] EV_TRIG       = 4'd1;
    localparam [3:0] EV_TRIG_CFG   = 4'd2;
    localparam [3:0] EV_TRIG_EVENTS= 4'd3;
    localparam [3:0] EV_DETECTION  = 4'd4;
    localparam [3:0] EV_ROW_DONE   = 4'd5;
    localparam [3:0] EV_CAM_LOST   = 4'd6;
    localparam [3:0] EV_CAM_REJOIN = 4'd7;

    localparam signed [20:0] CLAMP = 21'sd12288;

    localparam [4:0] S_IDLE      = 5'd0;
    localparam [4:0] S_GAP       = 5'd1;
    localparam [4:0] S_RES_LOOK  = 5'd2;
    localparam [4:0] S_RES_READ  = 5'd3;
    localparam [4:0] S_RES_PRED  = 5'd4;
    localparam [4:0] S_RES_CELL  = 5'd5;
    localparam [4:0] S_RES_NEXT  = 5'd6;
    localparam [4:0] S_TRIG      = 5'd8;
    localparam [4:0] S_HDR       = 5'd9;
    localparam [4:0] S_HDR_NEXT  = 5'd10;
    localparam [4:0] S_INS       = 5'd11;
    localparam [4:0] S_INS_WAIT  = 5'd12;
    localparam [4:0] S_INS_CMP   = 5'd13;
    localparam [4:0] S_DEFER     = 5'd14;
    localparam [4:0] S_EMIT      = 5'd15;
    localparam [4:0] S_DSP_SCAN  = 5'd16;
    localparam [4:0] S_DSP_WAIT  = 5'd17;
    localparam [4:0] S_DSP_FILL  = 5'd18;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    // frame numbers wrap at 16 bits and compare as serial numbers
    function serial_ge;
        input [15:0] a;
        input [15:0] b;
        begin
            serial_ge = $signed(a - b) >= 16'sd0;
        end
    endfunction

    function serial_gt;
        input [15:0] a;
        input [15:0] b;
        begin
            serial_gt = $signed(a - b) > 16'sd0;
        end
    endfunction

    // camera * 384 + parity * 192 + cell
    function [10:0] table_address;
        input [1:0] camera;
        input       parity;
        input [7:0] cell_index;
        begin
            table_address = {camera, 9'd0} - {2'd0, camera, 7'd0}
                          + (parity ? 11'd192 : 11'd0) + {3'd0, cell_index};
        end
    endfunction

    function [3:0] first_set16;
        input [15:0] bits;
        integer i;
        begin
            first_set16 = 4'd0;
            for (i = 15; i >= 0; i = i - 1)
                if (bits[i])
                    first_set16 = i[3:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg [4:0]   state;
    reg [4:0]   emit_return;
    reg [1:0]   cam;

    // trigger history, indexed by frame[1:0]
    reg         started;
    reg [31:0]  trig_number;
    reg [15:0]  start_frame;
    reg [31:0]  hist_number    [0:3];
    reg [31:0]  hist_time      [0:3];
    reg [31:0]  hist_min_trace [0:3];
    reg [3:0]   hist_cap       [0:3];
    reg [7:0]   hist_epsilon   [0:3];

    // trigger being assembled
    reg         tr_have;
    reg [31:0]  tr_number;
    reg [31:0]  tr_time;
    reg [31:0]  tr_min_trace;
    reg [3:0]   tr_cap;
    reg [7:0]   tr_epsilon;
    reg [3:0]   tr_lost_now;
    reg [15:0]  tr_event_frame;
    reg [31:0]  tr_event_flags;
    reg [1:0]   hdr_cam;

    // per camera progress
    reg [15:0]  disp_frame [0:3];
    reg [7:0]   disp_ptr   [0:3];
    reg [15:0]  mask_frame [0:3];
    reg [3:0]   mask_row   [0:3];
    reg [15:0]  det_frame  [0:3];
    reg [3:0]   det_row    [0:3];
    reg [15:0]  id_counter [0:3];
    reg [3:0]   kill_active;
    reg [3:0]   rejoin_known;
    reg [15:0]  kill_from    [0:3];
    reg [15:0]  rejoin_frame [0:3];

    // unfinished tracks, index {camera, frame parity, grid row}
    reg [4:0]   pending [0:127];
    reg [6:0]   pend_index;
    reg [4:0]   pend_count;

    // occupancy rows, index {camera, parity, grid row}, valid while live
    reg [15:0]  occ_ram      [0:127];
    reg [15:0]  occ_mask_ram [0:127];
    reg [11:0]  occ_live     [0:7];

    // in-flight slots, engine in the upper index bits
    reg [4*SLOTS-1:0] slot_valid;
    reg [15:0]  slot_frame [0:4*SLOTS-1];
    reg [7:0]   slot_cell  [0:4*SLOTS-1];
    reg [63:0]  slot_data  [0:4*SLOTS-1];

    // dispatch offers
    reg [3:0]   trk_valid_r;
    reg [15:0]  trk_frame_r     [0:3];
    reg [7:0]   trk_cell_r      [0:3];
    reg [19:0]  trk_prev_x_r    [0:3];
    reg [19:0]  trk_prev_y_r    [0:3];
    reg [19:0]  trk_pred_x_r    [0:3];
    reg [19:0]  trk_pred_y_r    [0:3];
    reg [3:0]   trk_cap_r       [0:3];
    reg [7:0]   trk_epsilon_r   [0:3];
    reg [31:0]  trk_min_trace_r [0:3];

    // mask offers
    reg [3:0]   mx_valid_r;
    reg [15:0]  mx_frame_r [0:3];
    reg [3:0]   mx_row_r   [0:3];
    reg [15:0]  mx_bits_r  [0:3];
    reg [3:0]   mask_cool;
    reg [3:0]   mask_final;
    reg [3:0]   disp_ready;

    // latched result
    reg [15:0]  r_frame;
    reg [7:0]   r_cell;
    reg [3:0]   r_status;
    reg [19:0]  r_x;
    reg [19:0]  r_y;
    reg [15:0]  r_residual;
    reg [3:0]   r_iterations;
    reg         r_hit;
    reg         r_finish;
    reg [SLOT_LOG2-1:0] r_slot;
    reg [19:0]  l_px;
    reg [19:0]  l_py;
    reg [15:0]  l_id;
    reg [7:0]   l_age;
    reg [20:0]  q_x;
    reg [20:0]  q_y;
    reg [14:0]  q_dx;
    reg [14:0]  q_dy;
    reg         q_inside;
    reg [7:0]   q_cell;

    // insertion request
    reg [15:0]  ins_frame;
    reg [7:0]   ins_cell;
    reg [15:0]  ins_id;
    reg [7:0]   ins_age;
    reg [7:0]   ins_prev_cell;
    reg [19:0]  ins_px;
    reg [19:0]  ins_py;
    reg [14:0]  ins_dx;
    reg [14:0]  ins_dy;

    // deferred record request
    reg [95:0]  defer_entry;

    // emit request
    reg [1:0]   e_kind;
    reg [15:0]  e_frame;
    reg [3:0]   e_status;
    reg [7:0]   e_cell;
    reg [15:0]  e_id;
    reg [7:0]   e_age;
    reg [3:0]   e_iterations;
    reg [20:0]  e_x;
    reg [20:0]  e_y;
    reg [15:0]  e_residual;

    // dispatch scratch
    reg [7:0]   d_cell;
    reg [SLOT_LOG2-1:0] d_slot;
    reg [1:0]   rr_res;
    reg [1:0]   rr_disp;

    // ------------------------------------------------------------------------
    // Table memory
    // ------------------------------------------------------------------------

    // entry: id, age, previous cell, P, Q - P
    reg [101:0] table_mem [0:1535];
    reg [10:0]  table_raddr;
    reg [101:0] table_rdata;
    reg         table_we;
    reg [10:0]  table_waddr;
    reg [101:0] table_wdata;

    always @(posedge clk_core) begin
        if (table_we)
            table_mem[table_waddr] <= table_wdata;
        table_rdata <= table_mem[table_raddr];
    end

    wire [15:0] t_id        = table_rdata[101:86];
    wire [7:0]  t_age       = table_rdata[85:78];
    wire [7:0]  t_prev_cell = table_rdata[77:70];
    wire [19:0] t_px        = table_rdata[69:50];
    wire [19:0] t_py        = table_rdata[49:30];
    wire [14:0] t_dx        = table_rdata[29:15];
    wire [14:0] t_dy        = table_rdata[14:0];
    wire [20:0] t_qx        = {t_px[19], t_px} + {{6{t_dx[14]}}, t_dx};
    wire [20:0] t_qy        = {t_py[19], t_py} + {{6{t_dy[14]}}, t_dy};

    // ------------------------------------------------------------------------
    // Deferred records
    // ------------------------------------------------------------------------

    // Ends decided ahead of their frame's header (merges, predictions out of
    // the image, lost-camera ends) wait here until the header has been sent.
    reg [95:0]          defer_mem [0:DEFER_SIZE-1];
    reg [DEFER_LOG2:0]  defer_wptr;
    reg [DEFER_LOG2:0]  defer_rptr;
    reg [95:0]          defer_head;
    reg                 defer_head_valid;

    wire [DEFER_LOG2:0] defer_count = defer_wptr - defer_rptr;
    wire                defer_full  = defer_count == DEFER_SIZE[DEFER_LOG2:0];
    wire                defer_push  = (state == S_DEFER) && !defer_full;
    wire                defer_take;

    always @(posedge clk_core) begin
        if (defer_push)
            defer_mem[defer_wptr[DEFER_LOG2-1:0]] <= defer_entry;
        if (defer_take)
            defer_head <= defer_mem[defer_rptr[DEFER_LOG2-1:0]];
    end

    wire [15:0] defer_head_frame = defer_head[93:78];
    wire        defer_release    = defer_head_valid && started &&
                                   serial_ge(trig_number[15:0], defer_head_frame);

    // ------------------------------------------------------------------------
    // Result and event selection
    // ------------------------------------------------------------------------

    reg [1:0] res_pick;
    reg       res_any;
    integer   k;
    integer   kd;
    integer   kf;
    integer   kh;

    always @(*) begin
        res_pick = rr_res;
        res_any  = 1'b0;
        for (k = 3; k >= 0; k = k - 1)
            if (res_valid[(rr_res + k[1:0]) & 2'd3]) begin
                res_pick = (rr_res + k[1:0]) & 2'd3;
                res_any  = 1'b1;
            end
    end

    reg [1:0] disp_pick;
    reg       disp_any;

    always @(*) begin
        disp_pick = rr_disp;
        disp_any  = 1'b0;
        for (kd = 3; kd >= 0; kd = kd - 1)
            if (disp_ready[(rr_disp + kd[1:0]) & 2'd3]) begin
                disp_pick = (rr_disp + kd[1:0]) & 2'd3;
                disp_any  = 1'b1;
            end
    end

    wire idle_res   = (state == S_IDLE) && res_any;
    wire idle_event = (state == S_IDLE) && !res_any && !ev_rd_empty;

    assign res_ready = idle_res ? (4'd1 << res_pick) : 4'd0;
    assign ev_rd_en  = idle_event;

    wire [3:0]  ev_kind   = ev_rd_data[71:68];
    wire [1:0]  ev_cam    = ev_rd_data[67:66];
    wire [15:0] ev_frame  = ev_rd_data[65:50];

    // ------------------------------------------------------------------------
    // Combinational views of the current camera
    // ------------------------------------------------------------------------

    wire [15:0] cur_disp_frame = disp_frame[cam];
    wire [7:0]  cur_disp_ptr   = disp_ptr[cam];
    // one occupancy row at a time for the sequence
    reg  [6:0]  occ_addr;
    reg         occ_we;
    reg  [15:0] occ_wdata;

    always @(*) begin
        case (state)
        S_DSP_SCAN: occ_addr = {cam, cur_disp_frame[0], cur_disp_ptr[7:4]};
        S_DSP_FILL: occ_addr = {cam, cur_disp_frame[0], d_cell[7:4]};
        default:    occ_addr = {cam, ins_frame[0], ins_cell[7:4]};
        endcase
    end

    wire [11:0] occ_addr_live = occ_live[occ_addr[6:4]];
    wire [15:0] occ_row       = occ_addr_live[occ_addr[3:0]] ? occ_ram[occ_addr] : 16'd0;
    wire [15:0] cur_row_bits  = occ_row;
    wire [15:0] cur_row_rest   = cur_row_bits & (16'hffff << cur_disp_ptr[3:0]);
    wire [7:0]  cur_next_cell  = {cur_disp_ptr[7:4], first_set16(cur_row_rest)};

    wire         ins_occupied  = occ_row[ins_cell[3:0]];
    wire [15:0]  ins_offset    = ins_frame - cur_disp_frame;
    wire         ins_window    = ins_offset <= 16'd2;
    wire         ins_late      = (ins_offset == 16'd0) && (ins_cell < cur_disp_ptr);

    function killed;
        input [1:0]  camera;
        input [15:0] frame;
        begin
            killed = kill_active[camera] && serial_ge(frame, kill_from[camera]) &&
                     (!rejoin_known[camera] || serial_ge(rejoin_frame[camera], frame));
        end
    endfunction

    // free slot of the current engine
    reg [SLOT_LOG2-1:0] free_slot;

    always @(*) begin
        free_slot = {SLOT_LOG2{1'b0}};
        for (kf = SLOTS - 1; kf >= 0; kf = kf - 1)
            if (!slot_valid[cam * SLOTS + kf])
                free_slot = kf[SLOT_LOG2-1:0];
    end

    // slot lookup for the latched result
    reg [SLOT_LOG2-1:0] hit_slot;
    reg                 hit_any;

    always @(*) begin
        hit_slot = {SLOT_LOG2{1'b0}};
        hit_any  = 1'b0;
        for (kh = SLOTS - 1; kh >= 0; kh = kh - 1)
            if (slot_valid[cam * SLOTS + kh] &&
                slot_frame[cam * SLOTS + kh] == r_frame &&
                slot_cell[cam * SLOTS + kh] == r_cell) begin
                hit_slot = kh[SLOT_LOG2-1:0];
                hit_any  = 1'b1;
            end
    end

    // prediction
    wire signed [20:0] p_x     = {r_x[19], r_x};
    wire signed [20:0] p_y     = {r_y[19], r_y};
    wire signed [20:0] v_x     = p_x - {l_px[19], l_px};
    wire signed [20:0] v_y     = p_y - {l_py[19], l_py};
    wire signed [20:0] c_x     = (v_x > CLAMP) ? CLAMP : (v_x < -CLAMP) ? -CLAMP : v_x;
    wire signed [20:0] c_y     = (v_y > CLAMP) ? CLAMP : (v_y < -CLAMP) ? -CLAMP : v_y;

    // cell of the prediction, x / 40 as (x * 205) >> 13 for x < 640
    wire signed [12:0] q_ix    = q_x[20:8];
    wire signed [12:0] q_iy    = q_y[20:8];
    wire        q_in_x         = !q_ix[12] && (q_ix < 13'sd640);
    wire        q_in_y         = !q_iy[12] && (q_iy < 13'sd480);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] q_col_product  = {7'd0, q_ix[9:0]} * 17'd205;
    wire [16:0] q_row_product  = {8'd0, q_iy[8:0]} * 17'd205;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  q_col          = q_col_product[16:13];
    wire [3:0]  q_row          = q_row_product[16:13];

    // age of a predicted track
    wire [7:0]  next_age = (l_age == 8'd255) ? 8'd255 : l_age + 8'd1;

    // ------------------------------------------------------------------------
    // Packer item output
    // ------------------------------------------------------------------------

    wire        emit_now    = (state == S_EMIT) && !pk_valid;
    wire        defer_now   = !emit_now && (state != S_EMIT) && !pk_valid && defer_release;

    assign defer_take = (!defer_head_valid || defer_now) && (defer_count != 0);

    wire [15:0] src_frame   = emit_now ? e_frame : defer_head_frame;
    wire [31:0] src_number  = hist_number[src_frame[1:0]];
    wire        src_known   = src_number[15:0] == src_frame;
    wire [15:0] src_back    = trig_number[15:0] - src_frame;
    wire [31:0] src_frame32 = src_known ? src_number : trig_number - {16'd0, src_back};
    wire [31:0] src_time    = src_known ? hist_time[src_frame[1:0]] : 32'd0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pk_valid       <= 1'b0;
            pk_kind        <= 2'd0;
            pk_camera      <= 2'd0;
            pk_frame       <= 32'd0;
            pk_timestamp   <= 32'd0;
            pk_status      <= 4'd0;
            pk_cell        <= 8'd0;
            pk_id          <= 16'd0;
            pk_age         <= 8'd0;
            pk_iterations  <= 4'd0;
            pk_x           <= 21'd0;
            pk_y           <= 21'd0;
            pk_residual    <= 16'd0;
            pk_lost_now    <= 1'b0;
            pk_event_frame <= 16'd0;
            pk_event_flags <= 8'd0;
        end else begin
            if (pk_valid && pk_ready)
                pk_valid <= 1'b0;

            if (emit_now) begin
                pk_valid       <= 1'b1;
                pk_kind        <= e_kind;
                pk_camera      <= cam;
                pk_frame       <= (e_kind == ITEM_HEADER) ? tr_number : src_frame32;
                pk_timestamp   <= (e_kind == ITEM_HEADER) ? tr_time : src_time;
                pk_status      <= e_status;
                pk_cell        <= e_cell;
                pk_id          <= e_id;
                pk_age         <= e_age;
                pk_iterations  <= e_iterations;
                pk_x           <= e_x;
                pk_y           <= e_y;
                pk_residual    <= e_residual;
                pk_lost_now    <= tr_lost_now[cam];
                pk_event_frame <= tr_event_frame;
                pk_event_flags <= tr_event_flags[{cam, 3'd0} +: 8];
            end else if (defer_now) begin
                pk_valid       <= 1'b1;
                pk_kind        <= ITEM_RECORD;
                pk_camera      <= defer_head[95:94];
                pk_frame       <= src_frame32;
                pk_timestamp   <= src_time;
                pk_status      <= defer_head[69:66];
                pk_cell        <= defer_head[77:70];
                pk_id          <= defer_head[65:50];
                pk_age         <= defer_head[49:42];
                pk_iterations  <= 4'd0;
                pk_x           <= defer_head[41:21];
                pk_y           <= defer_head[20:0];
                pk_residual    <= 16'd0;
                pk_lost_now    <= 1'b0;
                pk_event_frame <= 16'd0;
                pk_event_flags <= 8'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Readiness of masks and dispatch, one cycle behind the state
    // ------------------------------------------------------------------------

    reg [11:0]  busy_prev   [0:3];
    reg [11:0]  upto        [0:3];
    reg [3:0]   mask_last   [0:3];
    reg [15:0]  mask_before [0:3];
    reg [3:0]   ready_now;
    reg [3:0]   final_now;
    integer     ci;
    integer     ri;
    integer     cd;
    integer     c;

    always @(*) begin
        for (ci = 0; ci < 4; ci = ci + 1) begin
            mask_before[ci] = mask_frame[ci] - 16'd1;
            mask_last[ci]   = (mask_row[ci] >= 4'd8) ? 4'd11 : mask_row[ci] + 4'd3;
            for (ri = 0; ri < 12; ri = ri + 1) begin
                busy_prev[ci][ri] = pending[ci * 32 + (mask_before[ci][0] ? 16 : 0) + ri] != 5'd0;
                upto[ci][ri]      = ri <= mask_last[ci];
            end
            final_now[ci] = started &&
                ((mask_frame[ci] == disp_frame[ci]) || (disp_ptr[ci][7:4] > mask_last[ci])) &&
                (serial_gt(det_frame[ci], mask_before[ci]) ||
                 (det_frame[ci] == mask_before[ci] && det_row[ci] > mask_row[ci])) &&
                ((busy_prev[ci] & upto[ci]) == 12'd0);
        end
    end


    always @(*) begin
        for (cd = 0; cd < 4; cd = cd + 1) begin
            ready_now[cd] = started &&
                ((mask_frame[cd] != disp_frame[cd]) || (mask_row[cd] > disp_ptr[cd][7:4])) &&
                serial_ge(trig_number[15:0], disp_frame[cd]);
        end
    end

    // one mask offer loaded per cycle, round robin
    reg [1:0]   rr_mask;
    reg [1:0]   mask_pick;
    reg         mask_any;
    integer     km;

    always @(*) begin
        mask_pick = rr_mask;
        mask_any  = 1'b0;
        for (km = 3; km >= 0; km = km - 1)
            if (!mx_valid_r[(rr_mask + km[1:0]) & 2'd3] &&
                mask_final[(rr_mask + km[1:0]) & 2'd3] &&
                !mask_cool[(rr_mask + km[1:0]) & 2'd3]) begin
                mask_pick = (rr_mask + km[1:0]) & 2'd3;
                mask_any  = 1'b1;
            end
    end

    wire [6:0]  mask_addr     = {mask_pick, mask_frame[mask_pick][0], mask_row[mask_pick]};
    wire [11:0] mask_live     = occ_live[mask_addr[6:4]];
    wire [15:0] mask_row_bits = mask_live[mask_addr[3:0]] ? occ_mask_ram[mask_addr] : 16'd0;

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state            <= S_IDLE;
            emit_return      <= S_IDLE;
            cam              <= 2'd0;
            started          <= 1'b0;
            trig_number      <= 32'd0;
            start_frame      <= 16'd0;
            tr_have          <= 1'b0;
            tr_number        <= 32'd0;
            tr_time          <= 32'd0;
            tr_min_trace     <= 32'd0;
            tr_cap           <= 4'd0;
            tr_epsilon       <= 8'd0;
            tr_lost_now      <= 4'd0;
            tr_event_frame   <= 16'd0;
            tr_event_flags   <= 32'd0;
            hdr_cam          <= 2'd0;
            kill_active      <= 4'd0;
            rejoin_known     <= 4'd0;
            slot_valid       <= {4*SLOTS{1'b0}};
            trk_valid_r      <= 4'd0;
            mx_valid_r       <= 4'd0;
            mask_cool        <= 4'd0;
            mask_final       <= 4'd0;
            disp_ready       <= 4'd0;
            rr_res           <= 2'd0;
            rr_disp          <= 2'd0;
            rr_mask          <= 2'd0;
            table_we         <= 1'b0;
            table_waddr      <= 11'd0;
            table_wdata      <= 102'd0;
            table_raddr      <= 11'd0;
            defer_wptr       <= {(DEFER_LOG2+1){1'b0}};
            defer_rptr       <= {(DEFER_LOG2+1){1'b0}};
            defer_head_valid <= 1'b0;
            defer_entry      <= 96'd0;
            r_frame          <= 16'd0;
            r_cell           <= 8'd0;
            r_status         <= 4'd0;
            r_x              <= 20'd0;
            r_y              <= 20'd0;
            r_residual       <= 16'd0;
            r_iterations     <= 4'd0;
            r_hit            <= 1'b0;
            r_finish         <= 1'b0;
            pend_index       <= 7'd0;
            pend_count       <= 5'd0;
            r_slot           <= {SLOT_LOG2{1'b0}};
            l_px             <= 20'd0;
            l_py             <= 20'd0;
            l_id             <= 16'd0;
            l_age            <= 8'd0;
            q_x              <= 21'd0;
            q_y              <= 21'd0;
            q_dx             <= 15'd0;
            q_dy             <= 15'd0;
            q_inside         <= 1'b0;
            q_cell           <= 8'd0;
            ins_frame        <= 16'd0;
            ins_cell         <= 8'd0;
            ins_id           <= 16'd0;
            ins_age          <= 8'd0;
            ins_prev_cell    <= 8'd0;
            ins_px           <= 20'd0;
            ins_py           <= 20'd0;
            ins_dx           <= 15'd0;
            ins_dy           <= 15'd0;
            e_kind           <= ITEM_RECORD;
            e_frame          <= 16'd0;
            e_status         <= 4'd0;
            e_cell           <= 8'd0;
            e_id             <= 16'd0;
            e_age            <= 8'd0;
            e_iterations     <= 4'd0;
            e_x              <= 21'd0;
            e_y              <= 21'd0;
            e_residual       <= 16'd0;
            d_cell           <= 8'd0;
            d_slot           <= {SLOT_LOG2{1'b0}};
            for (c = 0; c < 4; c = c + 1) begin
                disp_frame[c]   <= 16'd0;
                disp_ptr[c]     <= 8'd0;
                mask_frame[c]   <= 16'd0;
                mask_row[c]     <= 4'd0;
                det_frame[c]    <= 16'd0;
                det_row[c]      <= 4'd0;
                id_counter[c]   <= 16'd0;
                kill_from[c]    <= 16'd0;
                rejoin_frame[c] <= 16'd0;
                mx_frame_r[c]   <= 16'd0;
                mx_row_r[c]     <= 4'd0;
                mx_bits_r[c]    <= 16'd0;
                hist_number[c]    <= 32'd0;
                hist_time[c]      <= 32'd0;
                hist_min_trace[c] <= 32'd0;
                hist_cap[c]       <= 4'd0;
                hist_epsilon[c]   <= 8'd0;
                trk_frame_r[c]     <= 16'd0;
                trk_cell_r[c]      <= 8'd0;
                trk_prev_x_r[c]    <= 20'd0;
                trk_prev_y_r[c]    <= 20'd0;
                trk_pred_x_r[c]    <= 20'd0;
                trk_pred_y_r[c]    <= 20'd0;
                trk_cap_r[c]       <= 4'd0;
                trk_epsilon_r[c]   <= 8'd0;
                trk_min_trace_r[c] <= 32'd0;
            end
            for (c = 0; c < 8; c = c + 1)
                occ_live[c] <= 12'd0;
            for (c = 0; c < 128; c = c + 1)
                pending[c] <= 5'd0;
            for (c = 0; c < 4 * SLOTS; c = c + 1) begin
                slot_frame[c] <= 16'd0;
                slot_cell[c]  <= 8'd0;
            end
        end else begin
            table_we    <= 1'b0;
            mask_final  <= final_now;
            disp_ready  <= ready_now;
            mask_cool   <= 4'd0;

            // deferred head
            if (defer_take) begin
                defer_head_valid <= 1'b1;
                defer_rptr       <= defer_rptr + 1'b1;
            end else if (defer_now) begin
                defer_head_valid <= 1'b0;
            end

            // engine handshakes
            for (c = 0; c < 4; c = c + 1)
                if (trk_valid_r[c] && trk_ready[c])
                    trk_valid_r[c] <= 1'b0;

            // mask offers
            for (c = 0; c < 4; c = c + 1) begin
                if (mx_valid_r[c] && mx_ready[c]) begin
                    mx_valid_r[c] <= 1'b0;
                    mask_cool[c]  <= 1'b1;
                    if (mx_frame_r[c] == mask_frame[c] && mx_row_r[c] == mask_row[c]) begin
                        if (mask_row[c] == 4'd11) begin
                            mask_row[c]   <= 4'd0;
                            mask_frame[c] <= mask_frame[c] + 16'd1;
                        end else begin
                            mask_row[c] <= mask_row[c] + 4'd1;
                        end
                    end
                end else if (mask_any && mask_pick == c[1:0]) begin
                    mx_valid_r[c] <= 1'b1;
                    mx_frame_r[c] <= mask_frame[c];
                    mx_row_r[c]   <= mask_row[c];
                    mx_bits_r[c]  <= killed(c[1:0], mask_frame[c]) ? 16'd0 : mask_row_bits;
                    rr_mask       <= mask_pick + 2'd1;
                end
            end

            case (state)

            // ----------------------------------------------------------------
            S_IDLE: begin
                if (res_any) begin
                    cam          <= res_pick;
                    rr_res       <= res_pick + 2'd1;
                    r_frame      <= res_frame[res_pick * 16 +: 16];
                    r_cell       <= res_cell[res_pick * 8 +: 8];
                    r_status     <= res_status[res_pick * 4 +: 4];
                    r_x          <= res_x[res_pick * 20 +: 20];
                    r_y          <= res_y[res_pick * 20 +: 20];
                    r_residual   <= res_residual[res_pick * 16 +: 16];
                    r_iterations <= res_iterations[res_pick * 4 +: 4];
                    state        <= S_RES_LOOK;
                end else if (!ev_rd_empty) begin
                    cam <= ev_cam;
                    case (ev_kind)
                    EV_TRIG: begin
                        tr_have   <= 1'b1;
                        tr_number <= ev_rd_data[63:32];
                        tr_time   <= ev_rd_data[31:0];
                        state     <= S_GAP;
                    end
                    EV_TRIG_CFG: begin
                        tr_min_trace <= ev_rd_data[63:32];
                        tr_cap       <= ev_rd_data[31:28];
                        tr_epsilon   <= ev_rd_data[27:20];
                        tr_lost_now  <= ev_rd_data[3:0];
                        state        <= S_GAP;
                    end
                    EV_TRIG_EVENTS: begin
                        tr_event_frame <= ev_rd_data[63:48];
                        tr_event_flags <= ev_rd_data[31:0];
                        state          <= tr_have ? S_TRIG : S_GAP;
                    end
                    EV_DETECTION: begin
                        // new record now, table entry of the next frame after it
                        if (started && serial_ge(ev_frame, start_frame)) begin
                            e_kind       <= ITEM_RECORD;
                            e_frame      <= ev_frame;
                            e_status     <= ST_NEW;
                            e_cell       <= ev_rd_data[49:42];
                            e_id         <= id_counter[ev_cam];
                            e_age        <= 8'd0;
                            e_iterations <= 4'd0;
                            e_x          <= {3'd0, ev_rd_data[41:32], 8'd0};
                            e_y          <= {4'd0, ev_rd_data[31:23], 8'd0};
                            e_residual   <= ev_rd_data[15:0];
                            id_counter[ev_cam] <= id_counter[ev_cam] + 16'd1;
                            ins_frame     <= ev_frame + 16'd1;
                            ins_cell      <= ev_rd_data[49:42];
                            ins_id        <= id_counter[ev_cam];
                            ins_age       <= 8'd0;
                            ins_prev_cell <= ev_rd_data[49:42];
                            ins_px        <= {2'd0, ev_rd_data[41:32], 8'd0};
                            ins_py        <= {3'd0, ev_rd_data[31:23], 8'd0};
                            ins_dx        <= 15'd0;
                            ins_dy        <= 15'd0;
                            emit_return   <= S_INS;
                            state         <= S_EMIT;
                        end else begin
                            state <= S_GAP;
                        end
                    end
                    EV_ROW_DONE: begin
                        if (started) begin
                            if (ev_rd_data[3:0] >= 4'd11) begin
                                if (serial_gt(ev_frame + 16'd1, det_frame[ev_cam])) begin
                                    det_frame[ev_cam] <= ev_frame + 16'd1;
                                    det_row[ev_cam]   <= 4'd0;
                                end
                            end else if (serial_gt(ev_frame, det_frame[ev_cam]) ||
                                         (ev_frame == det_frame[ev_cam] &&
                                          ev_rd_data[3:0] >= det_row[ev_cam])) begin
                                det_frame[ev_cam] <= ev_frame;
                                det_row[ev_cam]   <= ev_rd_data[3:0] + 4'd1;
                            end
                        end
                        state <= S_GAP;
                    end
                    EV_CAM_LOST: begin
                        if (!kill_active[ev_cam])
                            kill_from[ev_cam] <= disp_frame[ev_cam];
                        kill_active[ev_cam]  <= started;
                        rejoin_known[ev_cam] <= 1'b0;
                        state <= S_GAP;
                    end
                    EV_CAM_REJOIN: begin
                        if (kill_active[ev_cam]) begin
                            if (serial_gt(disp_frame[ev_cam], ev_frame)) begin
                                kill_active[ev_cam] <= 1'b0;
                            end else begin
                                rejoin_known[ev_cam] <= 1'b1;
                                rejoin_frame[ev_cam] <= ev_frame;
                            end
                        end
                        state <= S_GAP;
                    end
                    default: state <= S_GAP;
                    endcase
                end else if (disp_any) begin
                    cam     <= disp_pick;
                    rr_disp <= disp_pick + 2'd1;
                    state   <= S_DSP_SCAN;
                end
            end

            // A result counts as finished only here, after its prediction
            // has been written, so no mask can go out without it.
            S_GAP: begin
                r_finish <= 1'b0;
                if (r_finish && pend_count != 5'd0)
                    pending[pend_index] <= pend_count - 5'd1;
                state <= S_IDLE;
            end

            // ----------------------------------------------------------------
            // Trigger: history, restart when the numbering jumps, headers
            // ----------------------------------------------------------------
            S_TRIG: begin
                tr_have <= 1'b0;
                hist_number[tr_number[1:0]]    <= tr_number;
                hist_time[tr_number[1:0]]      <= tr_time;
                hist_min_trace[tr_number[1:0]] <= tr_min_trace;
                hist_cap[tr_number[1:0]]       <= tr_cap;
                hist_epsilon[tr_number[1:0]]   <= tr_epsilon;
                if (!started || tr_number != trig_number + 32'd1) begin
                    // Frame tr_number - 1 is treated as empty, finished and
                    // reported, so both frames' masks go out empty at once.
                    started     <= 1'b1;
                    start_frame <= tr_number[15:0];
                    kill_active <= 4'd0;
                    mask_cool   <= 4'hf;
                    defer_rptr  <= defer_wptr;
                    defer_head_valid <= 1'b0;
                    for (c = 0; c < 4; c = c + 1) begin
                        disp_frame[c] <= tr_number[15:0] - 16'd1;
                        disp_ptr[c]   <= 8'd0;
                        mask_frame[c] <= tr_number[15:0] - 16'd1;
                        mask_row[c]   <= 4'd0;
                        det_frame[c]  <= tr_number[15:0];
                        det_row[c]    <= 4'd0;
                    end
                    for (c = 0; c < 8; c = c + 1)
                        occ_live[c] <= 12'd0;
                    for (c = 0; c < 128; c = c + 1)
                        pending[c] <= 5'd0;
                end
                hdr_cam <= 2'd0;
                state   <= S_HDR;
            end

            S_HDR: begin
                cam         <= hdr_cam;
                e_kind      <= ITEM_HEADER;
                emit_return <= S_HDR_NEXT;
                state       <= S_EMIT;
            end

            S_HDR_NEXT: begin
                if (hdr_cam == 2'd3) begin
                    trig_number <= tr_number;
                    state       <= S_GAP;
                end else begin
                    hdr_cam <= hdr_cam + 2'd1;
                    state   <= S_HDR;
                end
            end

            // ----------------------------------------------------------------
            // Result: slot lookup, record, prediction
            // ----------------------------------------------------------------
            S_RES_LOOK: begin
                r_hit  <= hit_any;
                r_slot <= hit_slot;
                state  <= S_RES_READ;
            end

            S_RES_READ: begin
                {l_px, l_py, l_id, l_age} <= slot_data[{cam, r_slot}];
                if (r_hit) begin
                    slot_valid[{cam, r_slot}] <= 1'b0;
                    r_finish <= r_frame == disp_frame[cam] || r_frame == disp_frame[cam] - 16'd1;
                end
                pend_index <= {cam, r_frame[0], r_cell[7:4]};
                state <= S_RES_PRED;
            end

            S_RES_PRED: begin
                pend_count <= pending[pend_index];
                q_x   <= p_x + c_x;
                q_y   <= p_y + c_y;
                q_dx  <= c_x[14:0];
                q_dy  <= c_y[14:0];
                state <= S_RES_CELL;
            end

            S_RES_CELL: begin
                q_inside     <= q_in_x && q_in_y;
                q_cell       <= {q_row, q_col};
                e_kind       <= ITEM_RECORD;
                e_frame      <= r_frame;
                e_status     <= r_status;
                e_cell       <= r_cell;
                e_id         <= r_hit ? l_id : 16'd0;
                e_age        <= r_hit ? l_age : 8'd0;
                e_iterations <= r_iterations;
                e_x          <= {r_x[19], r_x};
                e_y          <= {r_y[19], r_y};
                e_residual   <= r_residual;
                emit_return  <= S_RES_NEXT;
                state        <= S_EMIT;
            end

            S_RES_NEXT: begin
                if (r_hit && (r_status == ST_CONVERGED || r_status == ST_CAP)) begin
                    if (!q_inside) begin
                        defer_entry <= {cam, r_frame + 16'd1, 8'hff, ST_OUT, l_id, next_age, q_x, q_y};
                        state       <= S_DEFER;
                    end else begin
                        ins_frame     <= r_frame + 16'd1;
                        ins_cell      <= q_cell;
                        ins_id        <= l_id;
                        ins_age       <= next_age;
                        ins_prev_cell <= r_cell;
                        ins_px        <= r_x;
                        ins_py        <= r_y;
                        ins_dx        <= q_dx;
                        ins_dy        <= q_dy;
                        state         <= S_INS;
                    end
                end else begin
                    state <= S_GAP;
                end
            end

            // ----------------------------------------------------------------
            // Insertion into the table of ins_frame, with merge
            // ----------------------------------------------------------------
            S_INS: begin
                table_raddr <= table_address(cam, ins_frame[0], ins_cell);
                if (!ins_window) begin
                    state <= S_GAP;
                end else if (killed(cam, ins_frame) || ins_late) begin
                    defer_entry <= {cam, ins_frame, ins_cell,
                                    killed(cam, ins_frame) ? ST_CAM_LOST : ST_MERGED,
                                    ins_id, ins_age,
                                    {ins_px[19], ins_px} + {{6{ins_dx[14]}}, ins_dx},
                                    {ins_py[19], ins_py} + {{6{ins_dy[14]}}, ins_dy}};
                    state <= S_DEFER;
                end else if (!ins_occupied) begin
                    table_we    <= 1'b1;
                    table_waddr <= table_address(cam, ins_frame[0], ins_cell);
                    table_wdata <= {ins_id, ins_age, ins_prev_cell, ins_px, ins_py, ins_dx, ins_dy};
                    occ_live[{cam, ins_frame[0]}][ins_cell[7:4]] <= 1'b1;
                    state <= S_GAP;
                end else begin
                    state <= S_INS_WAIT;
                end
            end

            S_INS_WAIT: state <= S_INS_CMP;

            S_INS_CMP: begin
                // older track kept, lower previous cell on equal age
                if (ins_age > t_age || (ins_age == t_age && ins_prev_cell < t_prev_cell)) begin
                    table_we    <= 1'b1;
                    table_waddr <= table_address(cam, ins_frame[0], ins_cell);
                    table_wdata <= {ins_id, ins_age, ins_prev_cell, ins_px, ins_py, ins_dx, ins_dy};
                    defer_entry <= {cam, ins_frame, ins_cell, ST_MERGED, t_id, t_age, t_qx, t_qy};
                end else begin
                    defer_entry <= {cam, ins_frame, ins_cell, ST_MERGED, ins_id, ins_age,
                                    {ins_px[19], ins_px} + {{6{ins_dx[14]}}, ins_dx},
                                    {ins_py[19], ins_py} + {{6{ins_dy[14]}}, ins_dy}};
                end
                state <= S_DEFER;
            end

            // ----------------------------------------------------------------
            // Record of a later frame held back, counted as a drop when full
            // ----------------------------------------------------------------
            S_DEFER: begin
                if (started && serial_ge(trig_number[15:0], defer_entry[93:78])) begin
                    // header already out, no need to wait
                    e_kind       <= ITEM_RECORD;
                    e_frame      <= defer_entry[93:78];
                    e_status     <= defer_entry[69:66];
                    e_cell       <= defer_entry[77:70];
                    e_id         <= defer_entry[65:50];
                    e_age        <= defer_entry[49:42];
                    e_iterations <= 4'd0;
                    e_x          <= defer_entry[41:21];
                    e_y          <= defer_entry[20:0];
                    e_residual   <= 16'd0;
                    emit_return  <= S_GAP;
                    state        <= S_EMIT;
                end else if (!defer_full) begin
                    defer_wptr  <= defer_wptr + 1'b1;
                    state       <= S_GAP;
                end else begin
                    e_kind      <= ITEM_DROP;
                    emit_return <= S_GAP;
                    state       <= S_EMIT;
                end
            end

            S_EMIT: begin
                if (!pk_valid)
                    state <= emit_return;
            end

            // ----------------------------------------------------------------
            // Dispatch: next occupied cell of the current row, or next row
            // ----------------------------------------------------------------
            S_DSP_SCAN: begin
                if (cur_row_rest == 16'd0) begin
                    if (cur_disp_ptr[7:4] == 4'd11) begin
                        disp_ptr[cam]   <= 8'd0;
                        disp_frame[cam] <= cur_disp_frame + 16'd1;
                        if (kill_active[cam] && rejoin_known[cam] &&
                            cur_disp_frame == rejoin_frame[cam])
                            kill_active[cam] <= 1'b0;
                    end else begin
                        disp_ptr[cam] <= {cur_disp_ptr[7:4] + 4'd1, 4'd0};
                    end
                    state <= S_GAP;
                end else if (!killed(cam, cur_disp_frame) &&
                             (trk_valid_r[cam] || &slot_valid[cam * SLOTS +: SLOTS])) begin
                    // engine busy, try again later
                    state <= S_GAP;
                end else begin
                    d_cell      <= cur_next_cell;
                    d_slot      <= free_slot;
                    pend_index  <= {cam, cur_disp_frame[0], cur_next_cell[7:4]};
                    table_raddr <= table_address(cam, cur_disp_frame[0], cur_next_cell);
                    state       <= S_DSP_WAIT;
                end
            end

            S_DSP_WAIT: begin
                pend_count <= pending[pend_index];
                state      <= S_DSP_FILL;
            end

            S_DSP_FILL: begin
                if (d_cell == 8'd191) begin
                    disp_ptr[cam]   <= 8'd0;
                    disp_frame[cam] <= cur_disp_frame + 16'd1;
                    if (kill_active[cam] && rejoin_known[cam] &&
                        cur_disp_frame == rejoin_frame[cam])
                        kill_active[cam] <= 1'b0;
                end else begin
                    disp_ptr[cam] <= d_cell + 8'd1;
                end
                if (killed(cam, cur_disp_frame)) begin
                    e_kind       <= ITEM_RECORD;
                    e_frame      <= cur_disp_frame;
                    e_status     <= ST_CAM_LOST;
                    e_cell       <= d_cell;
                    e_id         <= t_id;
                    e_age        <= t_age;
                    e_iterations <= 4'd0;
                    e_x          <= t_qx;
                    e_y          <= t_qy;
                    e_residual   <= 16'd0;
                    emit_return  <= S_GAP;
                    state        <= S_EMIT;
                end else begin
                    trk_valid_r[cam]     <= 1'b1;
                    trk_frame_r[cam]     <= cur_disp_frame;
                    trk_cell_r[cam]      <= d_cell;
                    trk_prev_x_r[cam]    <= t_px;
                    trk_prev_y_r[cam]    <= t_py;
                    trk_pred_x_r[cam]    <= t_qx[19:0];
                    trk_pred_y_r[cam]    <= t_qy[19:0];
                    trk_cap_r[cam]       <= hist_cap[cur_disp_frame[1:0]];
                    trk_epsilon_r[cam]   <= hist_epsilon[cur_disp_frame[1:0]];
                    trk_min_trace_r[cam] <= hist_min_trace[cur_disp_frame[1:0]];
                    slot_valid[{cam, d_slot}] <= 1'b1;
                    slot_frame[{cam, d_slot}] <= cur_disp_frame;
                    slot_cell[{cam, d_slot}]  <= d_cell;
                    pending[pend_index] <= pend_count + 5'd1;
                    state <= S_GAP;
                end
            end

            default: state <= S_IDLE;
            endcase
        end
    end

    always @(*) begin
        occ_we    = 1'b0;
        occ_wdata = occ_row;
        if (state == S_INS && ins_window && !killed(cam, ins_frame) && !ins_late && !ins_occupied) begin
            occ_we    = 1'b1;
            occ_wdata = occ_row | (16'd1 << ins_cell[3:0]);
        end else if (state == S_DSP_FILL) begin
            occ_we    = 1'b1;
            occ_wdata = occ_row & ~(16'd1 << d_cell[3:0]);
        end
    end

    always @(posedge clk_core) begin
        if (occ_we) begin
            occ_ram[occ_addr]      <= occ_wdata;
            occ_mask_ram[occ_addr] <= occ_wdata;
        end
    end

    // in-flight data, written at dispatch
    always @(posedge clk_core) begin
        if (state == S_DSP_FILL && !killed(cam, cur_disp_frame))
            slot_data[{cam, d_slot}] <= {t_px, t_py, t_id, t_age};
    end

    // ------------------------------------------------------------------------
    // Port slices
    // ------------------------------------------------------------------------

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_ports
            assign trk_frame[n*16 +: 16]     = trk_frame_r[n];
            assign trk_cell[n*8 +: 8]        = trk_cell_r[n];
            assign trk_prev_x[n*20 +: 20]    = trk_prev_x_r[n];
            assign trk_prev_y[n*20 +: 20]    = trk_prev_y_r[n];
            assign trk_pred_x[n*20 +: 20]    = trk_pred_x_r[n];
            assign trk_pred_y[n*20 +: 20]    = trk_pred_y_r[n];
            assign trk_cap[n*4 +: 4]         = trk_cap_r[n];
            assign trk_epsilon[n*8 +: 8]     = trk_epsilon_r[n];
            assign trk_min_trace[n*32 +: 32] = trk_min_trace_r[n];
            assign mx_frame[n*16 +: 16]      = mx_frame_r[n];
            assign mx_row[n*4 +: 4]          = mx_row_r[n];
            assign mx_bits[n*16 +: 16]       = mx_bits_r[n];
        end
    endgenerate

    assign trk_valid = trk_valid_r;
    assign mx_valid  = mx_valid_r;

    // Frame closes are not needed: the event stream carries every loss and
    // every grid row, and the arbiter ends tracks of short frames itself.
    wire unused_close = &{1'b0, close_valid, close_camera, close_frame, close_flags};

endmodule
