// ============================================================================
// track_manager.v
// Track tables, prediction, masks and engine dispatch
// ============================================================================

// The tables of a camera are double-buffered by frame parity, and a table
// entry stays in place until the result of its track has been handled, so a
// result finds its template centre, id and age at the address given by its
// own frame and cell. Each table row has an occupied bit per cell, cleared at
// dispatch, and an in-flight bit per cell, set at dispatch and cleared once
// the result and its prediction are done. A write into the buffer shared by
// frames D and D + 2 comes from a result or a detection of frame D + 1, and
// each of those follows a mask of frame D + 1 (a result through the dispatch
// of its row). Every mask of frame D + 1 waits until all frame-D tracks have
// finished and the camera motion of frame D has been formed, so the write
// finds no frame-D entry or in-flight bit left in the buffer.
// A prediction that reaches a cell the dispatcher has already passed in the
// frame being dispatched cannot be refined any more, so it ends merged.

module track_manager #(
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
    output wire [31:0]    trk_reject,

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
    output wire [1:0]     pk_kind,
    output wire [1:0]     pk_camera,
    output wire [31:0]    pk_frame,
    output wire [31:0]    pk_timestamp,
    output wire [3:0]     pk_status,
    output wire [7:0]     pk_cell,
    output wire [15:0]    pk_id,
    output wire [7:0]     pk_age,
    output wire [3:0]     pk_iterations,
    output wire [20:0]    pk_x,
    output wire [20:0]    pk_y,
    output wire [15:0]    pk_residual,
    output wire           pk_lost_now,
    output wire [15:0]    pk_event_frame,
    output wire [7:0]     pk_event_flags
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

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

    localparam signed [20:0] CLAMP = 21'sd12288;

    localparam [6:0] S_IDLE      = 7'd0;
    localparam [6:0] S_GAP       = 7'd1;
    localparam [6:0] S_RES_A     = 7'd2;
    localparam [6:0] S_RES_W     = 7'd3;
    localparam [6:0] S_RES_B     = 7'd4;
    localparam [6:0] S_RES_C     = 7'd5;
    localparam [6:0] S_RES_PRED  = 7'd6;
    localparam [6:0] S_RES_CELL  = 7'd7;
    localparam [6:0] S_RES_NEXT  = 7'd8;
    localparam [6:0] S_TRIG      = 7'd9;
    localparam [6:0] S_HDR       = 7'd10;
    localparam [6:0] S_HDR_NEXT  = 7'd11;
    localparam [6:0] S_INS_A     = 7'd12;
    localparam [6:0] S_INS_W     = 7'd13;
    localparam [6:0] S_INS_B     = 7'd14;
    localparam [6:0] S_INS_C     = 7'd15;
    localparam [6:0] S_INS_D     = 7'd16;
    localparam [6:0] S_INS_E     = 7'd17;
    localparam [6:0] S_DEFER     = 7'd18;
    localparam [6:0] S_EMIT_PREP = 7'd19;
    localparam [6:0] S_EMIT      = 7'd20;
    localparam [6:0] S_DONE      = 7'd21;
    localparam [6:0] S_FIN_A     = 7'd22;
    localparam [6:0] S_FIN_W     = 7'd23;
    localparam [6:0] S_FIN_B     = 7'd24;
    localparam [6:0] S_FIN_C     = 7'd25;
    localparam [6:0] S_DSP_A     = 7'd26;
    localparam [6:0] S_DSP_B     = 7'd27;
    localparam [6:0] S_DSP_W     = 7'd28;
    localparam [6:0] S_DSP_C     = 7'd29;
    localparam [6:0] S_DSP_D     = 7'd30;
    localparam [6:0] S_DSP_E     = 7'd31;
    localparam [6:0] S_DSP_F     = 7'd32;
    localparam [6:0] S_DSP_G     = 7'd33;
    localparam [6:0] S_DSP_H     = 7'd34;
    localparam [6:0] S_MSK_A     = 7'd35;
    localparam [6:0] S_MSK_W     = 7'd36;
    localparam [6:0] S_MSK_B     = 7'd37;
    localparam [6:0] S_MSK_C     = 7'd38;
    localparam [6:0] S_RES_SUM   = 7'd39;
    localparam [6:0] S_RES_DIV   = 7'd40;
    localparam [6:0] S_GAP2      = 7'd41;
    localparam [6:0] S_GAP3      = 7'd42;
    localparam [6:0] S_DEFER_GO  = 7'd43;
    localparam [6:0] S_EMIT_LOAD = 7'd44;
    localparam [6:0] S_DSP_I     = 7'd45;
    localparam [6:0] S_RES_V     = 7'd46;
    localparam [6:0] S_INS_V     = 7'd47;
    localparam [6:0] S_FIN_V     = 7'd48;
    localparam [6:0] S_DSP_V     = 7'd49;
    localparam [6:0] S_MSK_V     = 7'd50;
    localparam [6:0] S_DSP_J     = 7'd51;
    localparam [6:0] S_RES_COPY  = 7'd52;
    localparam [6:0] S_RES_CLAMP = 7'd53;
    localparam [6:0] S_RES_U     = 7'd54;
    localparam [6:0] S_INS_U     = 7'd55;
    localparam [6:0] S_FIN_U     = 7'd56;
    localparam [6:0] S_DSP_U     = 7'd57;
    localparam [6:0] S_MSK_U     = 7'd58;
    localparam [6:0] S_INS_X     = 7'd59;
    localparam [6:0] S_DET_SUM   = 7'd60;
    localparam [6:0] S_DET_COPY  = 7'd61;
    localparam [6:0] S_DET_DIV   = 7'd62;
    localparam [6:0] S_DET_CELL  = 7'd63;
    localparam [6:0] S_FIN_X     = 7'd64;
    localparam [6:0] S_DSP_K     = 7'd65;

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
            case ({camera, parity})
            3'd0:    table_address = 11'd0;
            3'd1:    table_address = 11'd192;
            3'd2:    table_address = 11'd384;
            3'd3:    table_address = 11'd576;
            3'd4:    table_address = 11'd768;
            3'd5:    table_address = 11'd960;
            3'd6:    table_address = 11'd1152;
            default: table_address = 11'd1344;
            endcase
            table_address = table_address + {3'd0, cell_index};
        end
    endfunction

    // v / 5 for v < 80, so (x >> 3) / 5 is the cell of x. The compares
    // v >= 5i are registered before they are counted, because the division
    // in one cycle took six LUT levels.
    function [14:0] fifth_steps;
        input [6:0] v;
        integer i;
        begin
            for (i = 1; i < 16; i = i + 1)
                fifth_steps[i - 1] = {25'd0, v} >= 5 * i;
        end
    endfunction

    function [3:0] fifth_count;
        input [14:0] steps;
        begin
            fifth_count[3] = steps[7];
            fifth_count[2] = (steps[3] && !steps[7]) || steps[11];
            fifth_count[1] = (steps[1] && !steps[3]) || (steps[5] && !steps[7]) ||
                             (steps[9] && !steps[11]) || steps[13];
            fifth_count[0] = ^steps;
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

    // one-hot keeps the state decode off the wide load enables
    (* fsm_encoding = "one-hot" *)
    reg [6:0]   state;
    reg [6:0]   emit_return;
    reg [1:0]   cam;

    // trigger history, indexed by frame[1:0]
    reg         started;
    reg [31:0]  trig_number;
    reg [31:0]  trig_after;
    reg [15:0]  trig_high_less;
    reg [15:0]  trig_next;
    reg [15:0]  start_frame;
    reg [31:0]  hist_number    [0:3];
    reg [31:0]  hist_time      [0:3];
    reg [31:0]  hist_min_trace [0:3];
    reg [3:0]   hist_cap       [0:3];
    reg [7:0]   hist_epsilon   [0:3];
    reg [7:0]   hist_reject    [0:3];
    reg         hist_predictor [0:3];
    reg [3:0]   hist_lost_now  [0:3];
    reg [3:0]   hist_cut_before[0:3];

    // trigger being assembled
    reg         tr_have;
    reg [31:0]  tr_number;
    reg [31:0]  tr_time;
    reg [31:0]  tr_min_trace;
    reg [3:0]   tr_cap;
    reg [7:0]   tr_epsilon;
    reg [7:0]   tr_reject;
    reg         tr_predictor;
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

    // frame after a frame cut by a camera loss
    reg [3:0]   cut_valid;
    reg [15:0]  cut_frame [0:3];
    reg [1:0]   cut_age   [0:3];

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
    reg [7:0]   trk_reject_r    [0:3];

    // mask offers
    reg [3:0]   mx_valid_r;
    reg [3:0]   mx_offer;
    reg [3:0]   mx_taken;
    reg [3:0]   mx_taken_q;
    reg [15:0]  mx_frame_r [0:3];
    reg [3:0]   mx_row_r   [0:3];
    reg [15:0]  mx_bits_r  [0:3];
    reg [3:0]   mask_cool;
    reg [3:0]   mask_cool2;
    reg [3:0]   mask_cool3;
    reg [3:0]   mask_cool4;
    // An offer is current while mask_frame and mask_row still equal its
    // frame and row. Only its own acceptance, a restart and a camera loss
    // move them, so the flag replaces a wide compare in the handshake.
    reg [3:0]   mx_current;
    reg [1:0]   rr_mask;
    reg [1:0]   mask_pick;
    reg         mask_any;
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
    reg         fin_pending;
    reg [15:0]  fin_keep;
    // bits 2 to 0 never change the cell
    /* verilator lint_off UNUSEDSIGNAL */
    reg [12:0]  q_ix;
    reg [12:0]  q_iy;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [14:0]  q_step_x;
    reg [14:0]  q_step_y;
    reg [20:0]  velocity_x;
    reg [20:0]  velocity_y;
    reg         over_x_q;
    reg         under_x_q;
    reg         over_y_q;
    reg         under_y_q;
    reg [20:0]  c_x_q;
    reg [20:0]  c_y_q;
    reg [3:0]   q_col_q;
    reg [3:0]   q_row_q;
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
    reg         ins_inside;
    reg         ins_window;
    reg         ins_late;
    reg         ins_free;

    // copies of the current camera's progress
    reg [15:0]  c_disp_frame;
    reg [7:0]   c_disp_ptr;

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
    reg [31:0]  e_frame32;
    reg [31:0]  e_time;

    // dispatch scratch
    reg [15:0]  d_frame;
    reg [7:0]   d_ptr;
    reg [7:0]   d_cell;
    reg [15:0]  d_mask;
    reg [15:0]  d_avail;
    reg         d_found;
    reg         d_kill;
    reg [19:0]  d_prev_x;
    reg [19:0]  d_prev_y;
    reg [19:0]  d_pred_x;
    reg [19:0]  d_pred_y;
    reg [3:0]   d_cap;
    reg [7:0]   d_epsilon;
    reg [31:0]  d_min_trace;
    reg [7:0]   d_reject;
    reg [1:0]   rr_res;
    reg [1:0]   rr_disp;

    // camera motion sums, one frame per camera at a time
    reg         r_count;
    reg [22:0]  motion_sum_x [0:3];
    reg [22:0]  motion_sum_y [0:3];
    reg [7:0]   motion_count [0:3];
    reg [22:0]  motion_sel_x;
    reg [22:0]  motion_sel_y;
    reg [7:0]   motion_sel_count;
    reg         motion_add;
    reg [3:0]   motion_due;
    reg [3:0]   motion_ready;

    // Quotients by {camera, frame parity}, and the motion that the
    // detections of each camera and frame took by {camera, frame[1:0]}, x in
    // [29:15] and y in [14:0]. Both are small distributed RAMs.
    reg [29:0]  motion_mem [0:7];
    reg [29:0]  taken_mem  [0:15];

    // ------------------------------------------------------------------------
    // Table memory
    // ------------------------------------------------------------------------

    // Entry: id, age, previous cell, P, Q - P. The table is split into
    // three banks of 512 by hand so that each block RAM output is registered
    // before the bank select, because the RAM output is slow. A read is
    // valid three cycles after its address. Reads that meet a write are
    // never used, so the collision behaviour is left open.
    (* no_rw_check *)
    reg [101:0] table_bank0 [0:511];
    (* no_rw_check *)
    reg [101:0] table_bank1 [0:511];
    (* no_rw_check *)
    reg [101:0] table_bank2 [0:511];
    reg [10:0]  table_raddr;
    reg [101:0] bank_rdata0;
    reg [101:0] bank_rdata1;
    reg [101:0] bank_rdata2;
    reg [101:0] bank_q0;
    reg [101:0] bank_q1;
    reg [101:0] bank_q2;
    reg [1:0]   bank_sel;
    reg [1:0]   bank_sel_q;
    reg [101:0] table_q;
    reg         table_we;
    reg [10:0]  table_waddr;
    wire [101:0] table_wdata = {ins_id, ins_age, ins_prev_cell, ins_px, ins_py, ins_dx, ins_dy};

    always @(posedge clk_core) begin
        if (table_we && table_waddr[10:9] == 2'd0)
            table_bank0[table_waddr[8:0]] <= table_wdata;
        if (table_we && table_waddr[10:9] == 2'd1)
            table_bank1[table_waddr[8:0]] <= table_wdata;
        if (table_we && table_waddr[10:9] == 2'd2)
            table_bank2[table_waddr[8:0]] <= table_wdata;
        bank_rdata0 <= table_bank0[table_raddr[8:0]];
        bank_rdata1 <= table_bank1[table_raddr[8:0]];
        bank_rdata2 <= table_bank2[table_raddr[8:0]];
        bank_q0     <= bank_rdata0;
        bank_q1     <= bank_rdata1;
        bank_q2     <= bank_rdata2;
        bank_sel    <= table_raddr[10:9];
        bank_sel_q  <= bank_sel;
        case (bank_sel_q)
        2'd0:    table_q <= bank_q0;
        2'd1:    table_q <= bank_q1;
        default: table_q <= bank_q2;
        endcase
    end

    wire [15:0] t_id        = table_q[101:86];
    wire [7:0]  t_age       = table_q[85:78];
    wire [7:0]  t_prev_cell = table_q[77:70];
    wire [19:0] t_px        = table_q[69:50];
    wire [19:0] t_py        = table_q[49:30];
    wire [14:0] t_dx        = table_q[29:15];
    wire [14:0] t_dy        = table_q[14:0];
    wire [20:0] t_qx        = {t_px[19], t_px} + {{6{t_dx[14]}}, t_dx};
    wire [20:0] t_qy        = {t_py[19], t_py} + {{6{t_dy[14]}}, t_dy};

    wire [20:0] ins_qx      = {ins_px[19], ins_px} + {{6{ins_dx[14]}}, ins_dx};
    wire [20:0] ins_qy      = {ins_py[19], ins_py} + {{6{ins_dy[14]}}, ins_dy};

    // ------------------------------------------------------------------------
    // Table rows: occupied and in-flight bits
    // ------------------------------------------------------------------------

    // Index {camera, parity, grid row}. A row counts only while its live bit
    // is set, so a restart clears every row at once.
    (* ram_style = "block", no_rw_check *)
    reg [31:0]  row_ram      [0:127];
    reg [31:0]  row_q;
    reg         row_dead;
    reg [11:0]  row_live     [0:7];
    reg [11:0]  busy         [0:7];
    reg [6:0]   row_addr;
    reg [15:0]  row_occ;
    reg [15:0]  row_flight;
    reg         row_we;
    reg [31:0]  row_wdata;
    reg         row_we_q;
    reg [6:0]   row_waddr_q;
    reg [31:0]  row_wdata_q;
    reg [7:0]   row_wbank_q;
    reg [11:0]  row_wgrid_q;
    reg         row_wbusy_q;
    reg         row_busy_next;

    reg [11:0]  row_live_bank;
    wire [31:0] row_read      = row_q;

    always @(*) begin
        row_we    = 1'b0;
        row_wdata = {row_flight, row_occ};
        case (state)
        S_INS_C: begin
            row_we    = ins_free;
            row_wdata = {row_flight, row_occ | (16'd1 << ins_cell[3:0])};
        end
        S_DSP_E: begin
            row_we    = d_found;
            row_wdata = {row_flight | (d_kill ? 16'd0 : (16'd1 << d_cell[3:0])),
                         row_occ & ~(16'd1 << d_cell[3:0])};
        end
        S_FIN_C: begin
            row_we    = 1'b1;
            row_wdata = {row_flight & ~(16'd1 << r_cell[3:0]), row_occ};
        end
        default: ;
        endcase
    end

    // Writes land one cycle after their state, and a row is read four
    // cycles after its address is set, so no sequence sees a stale row. A
    // row that is not live reads as zero by the RAM output reset. The live
    // lookup is a 96-way select, so it takes the two cycles before the read.
    // The busy flag of the written row is formed in the state before the
    // write (row_busy_next), because the cell decode and the 16-bit test
    // behind the write mux were too slow.
    always @(posedge clk_core) begin
        row_waddr_q   <= row_addr;
        row_wdata_q   <= row_wdata;
        row_wgrid_q   <= 12'd1 << row_addr[3:0];
        row_wbusy_q   <= row_busy_next;
        row_live_bank <= row_live[row_addr[6:4]];
        row_dead      <= !row_live_bank[row_addr[3:0]];
        if (row_we_q)
            row_ram[row_waddr_q] <= row_wdata_q;
        if (row_dead)
            row_q <= 32'd0;
        else
            row_q <= row_ram[row_addr];
    end

    // ------------------------------------------------------------------------
    // Deferred records
    // ------------------------------------------------------------------------

    // Ends decided ahead of their frame's header (merges, predictions out of
    // the image, lost-camera ends) wait here until the header has been sent.
    (* no_rw_check *)
    reg [95:0]          defer_mem [0:DEFER_SIZE-1];
    reg [DEFER_LOG2:0]  defer_wptr;
    reg [DEFER_LOG2:0]  defer_rptr;
    reg [95:0]          defer_head;
    reg                 defer_head_valid;
    reg                 head_ready;

    wire [DEFER_LOG2:0] defer_count = defer_wptr - defer_rptr;
    wire                defer_full  = defer_count == DEFER_SIZE[DEFER_LOG2:0];
    reg                 defer_direct;
    reg                 defer_convert;
    reg                 defer_age0;
    reg [29:0]          defer_taken;
    reg [20:0]          defer_lost_x;
    reg [20:0]          defer_lost_y;
    reg                 defer_hist_cut;
    reg                 defer_full_q;
    reg [95:0]          defer_rdata;
    reg                 defer_fill;
    wire                defer_take;
    reg                 defer_pending;
    wire                idle_head;

    // defer_full_q equals defer_full in S_DEFER_GO, so a write never meets
    // a read of the same entry and the RAM needs no collision logic.
    wire                defer_push  = (state == S_DEFER_GO) && !defer_direct && !defer_full_q;

    // The head is copied out of the block RAM before any compare, because
    // the RAM output is slow. The RAM is read every cycle and the copy is
    // taken the cycle after defer_take.
    always @(posedge clk_core) begin
        if (defer_push)
            defer_mem[defer_wptr[DEFER_LOG2-1:0]] <= defer_entry;
        defer_rdata <= defer_mem[defer_rptr[DEFER_LOG2-1:0]];
        if (defer_fill)
            defer_head <= defer_rdata;
    end

    wire [15:0] defer_frame = defer_entry[93:78];
    wire [3:0]  defer_cuts  = hist_cut_before[defer_frame[1:0]];

    wire [15:0] head_frame  = defer_head[93:78];

    // ------------------------------------------------------------------------
    // Result and event selection
    // ------------------------------------------------------------------------

    reg [1:0] res_pick;
    reg       res_any;
    reg [3:0] res_waiting;
    integer   k;
    integer   kd;

    // The result flags come from the slices beside the engines, so the idle
    // decision reads a copy one cycle old. A taken result still shows in
    // the copy in the cycle after the take, when the result sequence runs
    // and the idle state cannot act on it.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            res_waiting <= 4'd0;
        else
            res_waiting <= res_valid;
    end

    // The any flags are plain ORs, apart from the round robin, because
    // they lead the idle decision.
    always @(*) begin
        res_pick = rr_res;
        res_any  = |res_waiting;
        for (k = 3; k >= 0; k = k - 1)
            if (res_waiting[(rr_res + k[1:0]) & 2'd3])
                res_pick = (rr_res + k[1:0]) & 2'd3;
    end

    reg [1:0] disp_pick;
    reg       disp_any;

    always @(*) begin
        disp_pick = rr_disp;
        disp_any  = |disp_ready;
        for (kd = 3; kd >= 0; kd = kd - 1)
            if (disp_ready[(rr_disp + kd[1:0]) & 2'd3])
                disp_pick = (rr_disp + kd[1:0]) & 2'd3;
    end

    // The idle decision is registered in the cycle before the idle state
    // acts on it, so only one flip-flop drives each wide load enable. Every
    // source stays asserted until it is served, and the three gap states
    // let the readiness flags settle after the main sequence ran.
    reg       go_res;
    reg       go_mask;
    reg       go_head;
    reg       go_event;
    reg       go_det;
    reg       go_disp;
    reg [1:0] go_pick;
    reg       go_trig;
    reg       go_cfg;
    reg       go_flag;
    reg       go_lost;
    wire      go_any    = go_res || go_mask || go_head || go_event || go_disp;
    wire      next_idle = (state == S_GAP3) || (state == S_IDLE && !go_any);

    assign idle_head = go_head;
    assign res_ready = go_res ? (4'd1 << go_pick) : 4'd0;
    assign ev_rd_en  = go_event;

    // ------------------------------------------------------------------------
    // Event decode
    // ------------------------------------------------------------------------

    // The FIFO head is copied every cycle, and nothing but the copy reads
    // it. The decode runs in three stages behind the copy, each registered
    // every cycle: the camera's detector progress and track id, frame plus
    // one and the kind flags, then the frame lead, the row compare and the
    // next id, then the row advance as one flag per camera. An entry is
    // taken only once its copy is three cycles old (ev_age), so every stage
    // has seen it. The copy equals the head whenever go_event is set,
    // because nothing pops the FIFO before.
    reg [71:0] ev_data_q;
    reg [1:0]  ev_age;
    reg [15:0] ev_det_frame;
    reg [3:0]  ev_det_row;
    reg [15:0] ev_frame_next;
    reg [15:0] ev_id;
    reg [15:0] ev_id_next;
    reg        ev_keep;
    reg        ev_is_det;
    reg        ev_is_row;
    reg        ev_is_trig;
    reg        ev_is_cfg;
    reg        ev_is_flag;
    reg        ev_is_lost;
    reg        ev_last_row;
    reg        ev_mask_next;
    reg [15:0] ev_lead;
    reg        ev_same;
    reg        ev_row_later;
    reg [3:0]  ev_row_step;
    reg [29:0] ev_taken;

    wire [3:0]  ev_kind_q  = ev_data_q[71:68];
    wire [1:0]  ev_cam_q   = ev_data_q[67:66];
    wire [15:0] ev_frame_q = ev_data_q[65:50];
    wire [3:0]  ev_row_q   = ev_data_q[3:0];

    wire        ev_row_advance = ev_last_row ? (!ev_lead[15] && ev_lead != 16'h7fff) :
                                 ((!ev_lead[15] && !ev_same) || (ev_same && ev_row_later));

    // A row advance of the last grid row moves the detector to the next
    // frame: serial_gt(frame + 1, detector frame) is a lead from 0 to
    // 0x7FFE, the others a lead from 1 to 0x7FFF or an equal frame with a
    // later row.
    always @(posedge clk_core) begin
        ev_data_q      <= ev_rd_data;

        ev_det_frame   <= det_frame[ev_cam_q];
        ev_det_row     <= det_row[ev_cam_q];
        ev_frame_next  <= ev_frame_q + 16'd1;
        ev_id          <= id_counter[ev_cam_q];
        ev_keep        <= started && serial_ge(ev_frame_q, start_frame);
        ev_is_det      <= ev_kind_q == EV_DETECTION;
        ev_is_row      <= ev_kind_q == EV_ROW_DONE;
        ev_is_trig     <= ev_kind_q == EV_TRIG;
        ev_is_cfg      <= ev_kind_q == EV_TRIG_CFG;
        ev_is_flag     <= ev_kind_q == EV_TRIG_EVENTS;
        ev_is_lost     <= ev_kind_q == EV_CAM_LOST;
        ev_last_row    <= ev_row_q >= 4'd11;

        // A detection takes the motion of its camera's previous frame when
        // its own frame has the predictor on and the previous frame was not
        // closed by a loss.
        ev_taken       <= (hist_predictor[ev_frame_q[1:0]] && !hist_cut_before[ev_frame_q[1:0]][ev_cam_q]) ?
                          motion_mem[{ev_cam_q, !ev_frame_q[0]}] : 30'd0;

        ev_id_next     <= ev_id + 16'd1;
        ev_lead        <= ev_frame_q - ev_det_frame;
        ev_same        <= ev_frame_q == ev_det_frame;
        ev_row_later   <= ev_row_q >= ev_det_row;
        ev_mask_next   <= mask_frame[ev_cam_q] == ev_frame_next;

        // one flag per camera, so each detector counter loads on a single gate
        ev_row_step    <= (ev_is_row && started && ev_row_advance) ? (4'd1 << ev_cam_q) : 4'd0;
    end

    // ------------------------------------------------------------------------
    // Prediction
    // ------------------------------------------------------------------------

    wire signed [20:0] p_x     = {r_x[19], r_x};
    wire signed [20:0] p_y     = {r_y[19], r_y};
    wire signed [20:0] v_x     = velocity_x;
    wire signed [20:0] v_y     = velocity_y;
    // clamp against +-12288 by the top bits, without a comparator chain
    wire        over_x         = !v_x[20] && (|v_x[19:14] || (&v_x[13:12] && |v_x[11:0]));
    wire        under_x        = v_x[20] && (!(&v_x[19:14]) || v_x[13:12] == 2'b00);
    wire        over_y         = !v_y[20] && (|v_y[19:14] || (&v_y[13:12] && |v_y[11:0]));
    wire        under_y        = v_y[20] && (!(&v_y[19:14]) || v_y[13:12] == 2'b00);
    wire signed [20:0] c_x     = over_x_q ? CLAMP : under_x_q ? -CLAMP : v_x;
    wire signed [20:0] c_y     = over_y_q ? CLAMP : under_y_q ? -CLAMP : v_y;

    // cell of the prediction, x / 40 as (x >> 3) / 5
    wire        q_in_x         = q_ix[12:10] == 3'd0 && !(q_ix[9] && (q_ix[8] || q_ix[7]));
    wire        q_in_y         = q_iy[12:9] == 4'd0 && !(&q_iy[8:5]);
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] q_sum_x        = p_x + c_x_q;
    wire [20:0] q_sum_y        = p_y + c_y_q;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  q_col          = fifth_count(q_step_x);
    wire [3:0]  q_row          = fifth_count(q_step_y);

    // cell of a detection taken back from its prediction
    reg  [14:0] lost_step_x;
    reg  [14:0] lost_step_y;
    reg         lost_load;
    wire [3:0]  lost_col       = fifth_count(lost_step_x);
    wire [3:0]  lost_row       = fifth_count(lost_step_y);

    // age of a predicted track
    wire [7:0]  next_age = (t_age == 8'd255) ? 8'd255 : t_age + 8'd1;

    // ------------------------------------------------------------------------
    // Packer item output
    // ------------------------------------------------------------------------

    // The head is refilled only once it is empty, which keeps the pointer
    // update out of the idle decision. The pointer compare is registered
    // (defer_pending). It cannot be stale when it is read, because defer_fill
    // blocks the cycle after a take and a restart clears it.
    assign defer_take = !defer_head_valid && !defer_fill && defer_pending;

    // The item is held in the emit registers until the packer takes it.
    assign pk_kind        = e_kind;
    assign pk_camera      = cam;
    assign pk_frame       = e_frame32;
    assign pk_timestamp   = e_time;
    assign pk_status      = e_status;
    assign pk_cell        = e_cell;
    assign pk_id          = e_id;
    assign pk_age         = e_age;
    assign pk_iterations  = e_iterations;
    assign pk_x           = e_x;
    assign pk_y           = e_y;
    assign pk_residual    = e_residual;
    assign pk_lost_now    = tr_lost_now[cam];
    assign pk_event_frame = tr_event_frame;
    assign pk_event_flags = tr_event_flags[{cam, 3'd0} +: 8];

    // ------------------------------------------------------------------------
    // Readiness of masks and dispatch, one cycle behind the state
    // ------------------------------------------------------------------------

    reg [11:0]  busy_prev   [0:3];
    reg [15:0]  det_ahead   [0:3];
    reg [3:0]   det_row_copy    [0:3];
    reg [3:0]   mask_row_copy   [0:3];
    reg [3:0]   ready_now;
    reg [3:0]   final_now;
    integer     ci;
    integer     cd;
    integer     c;
    integer     cl;
    integer     cf;
    integer     g;

    // Frame compares are registered every cycle, so the readiness lags
    // the counters by up to four cycles. The gap states and the
    // four-cycle mask cool-down cover that lag. The detector lead is
    // taken from local copies of both frames and rows, so the long routes
    // end at the copies, and the lead is registered before det_ok.
    reg [3:0]   same_frame;
    reg [3:0]   det_ok;
    reg [3:0]   at_trigger;
    reg [15:0]  det_frame_copy  [0:3];
    reg [15:0]  mask_frame_copy [0:3];
    reg [3:0]   det_later;

    // No reset: every use is gated by started, which is set long after
    // these registers have followed the counters.
    always @(posedge clk_core) begin
        for (cf = 0; cf < 4; cf = cf + 1) begin
            same_frame[cf]      <= mask_frame[cf] == disp_frame[cf];
            det_frame_copy[cf]  <= det_frame[cf];
            mask_frame_copy[cf] <= mask_frame[cf];
            det_row_copy[cf]    <= det_row[cf];
            mask_row_copy[cf]   <= mask_row[cf];
            det_ahead[cf]       <= det_frame_copy[cf] - mask_frame_copy[cf];
            det_later[cf]       <= {1'b0, det_row_copy[cf]} > {1'b0, mask_row_copy[cf]} + 5'd2;
            det_ok[cf]          <= !det_ahead[cf][15] || (&det_ahead[cf] && det_later[cf]);
            at_trigger[cf]      <= disp_frame[cf] == trig_next;

            // frame before the mask frame dispatched and finished
            motion_due[cf]      <= started && same_frame[cf] && busy_prev[cf] == 12'd0 &&
                                   !mask_cool[cf] && !mask_cool2[cf] && !mask_cool3[cf] && !mask_cool4[cf];
        end
    end

    // A mask of frame N + 1 is final once the motion of frame N has been
    // formed, which waits for every frame-N track, and the frame-N detector
    // has reported grid row min(g + 2, 11), since a detection reaches two
    // grid rows up or down.
    always @(*) begin
        for (ci = 0; ci < 4; ci = ci + 1) begin
            busy_prev[ci] = busy[{ci[1:0], !mask_frame[ci][0]}];
            final_now[ci] = started && det_ok[ci] && motion_ready[ci];
        end
    end

    // The dispatcher moves to frame F + 1 only after dispatching frame F,
    // which needs trigger F, so its frame is never past the next trigger.
    always @(*) begin
        for (cd = 0; cd < 4; cd = cd + 1) begin
            ready_now[cd] = started && !trk_valid_r[cd] &&
                (!same_frame[cd] || (mask_row[cd] > disp_ptr[cd][7:4])) &&
                !at_trigger[cd];
        end
    end

    // One mask offer loaded per cycle, round robin. The open flags are
    // registered, so the pick sees an offer or a cool-down a cycle late.
    // Each is set with the state or acceptance that the gap states or the
    // four-cycle cool-down already cover.
    integer     km;
    reg  [3:0]  mask_open;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            mask_open <= 4'd0;
        else
            mask_open <= ~mx_valid_r & mask_final & ~mask_cool & ~mask_cool2 & ~mask_cool3 & ~mask_cool4;
    end

    always @(*) begin
        mask_pick = rr_mask;
        mask_any  = |mask_open;
        for (km = 3; km >= 0; km = km - 1)
            if (mask_open[(rr_mask + km[1:0]) & 2'd3])
                mask_pick = (rr_mask + km[1:0]) & 2'd3;
    end

    reg         m_cut;

    // Compares against the cut frame, per camera and registered every
    // cycle. Each is read one state after the state whose values it must
    // see, and no state of those sequences moves a cut frame, a dispatch or
    // mask frame, or the held-back entry.
    reg [3:0]   cut_disp;
    reg [3:0]   cut_mask;
    reg [3:0]   cut_defer;
    integer     cx;

    wire        defer_cut = cut_defer[cam] && defer_hist_cut;

    always @(posedge clk_core) begin
        for (cx = 0; cx < 4; cx = cx + 1) begin
            cut_disp[cx]  <= cut_valid[cx] && cut_frame[cx] == disp_frame[cx];
            cut_mask[cx]  <= cut_valid[cx] && cut_frame[cx] == mask_frame[cx];
            cut_defer[cx] <= cut_valid[cx] && cut_frame[cx] == defer_frame;
        end
    end
    reg         emit_wrap;
    reg         keep_new;
    reg         res_emit;
    reg [3:0]   dsp_load;
    reg         trig_restart;
    reg [15:0]  tr_before;
    reg         emit_hit;

    // idle decision
    wire pass_res  = !res_any && !mask_any;
    wire take_head = pass_res && head_ready;
    wire take_ev   = pass_res && !head_ready && ev_age == 2'd3;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            go_res         <= 1'b0;
            go_mask        <= 1'b0;
            go_head        <= 1'b0;
            go_event       <= 1'b0;
            go_det         <= 1'b0;
            go_trig        <= 1'b0;
            go_cfg         <= 1'b0;
            go_flag        <= 1'b0;
            go_lost        <= 1'b0;
            go_disp        <= 1'b0;
            go_pick        <= 2'd0;
            ev_age         <= 2'd0;
        end else begin
            go_res   <= next_idle && res_any;
            go_mask  <= next_idle && !res_any && mask_any;
            go_head  <= next_idle && take_head;
            go_event <= next_idle && take_ev;
            go_det   <= next_idle && take_ev && ev_is_det && ev_keep;
            go_trig  <= next_idle && take_ev && ev_is_trig;
            go_cfg   <= next_idle && take_ev && ev_is_cfg;
            go_flag  <= next_idle && take_ev && ev_is_flag;
            go_lost  <= next_idle && take_ev && ev_is_lost;
            go_disp  <= next_idle && pass_res && !head_ready && ev_rd_empty && disp_any;
            go_pick  <= res_any ? res_pick : mask_any ? mask_pick : disp_pick;

            // age of the head copy, up to 3
            if (ev_rd_empty || ev_rd_en)
                ev_age <= 2'd0;
            else if (ev_age != 2'd3)
                ev_age <= ev_age + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Camera motion
    // ------------------------------------------------------------------------

    // One set of sums per camera is enough. A track of frame N + 1 is
    // dispatched only after a mask of frame N + 1, which waits for the
    // quotient of frame N, and the divider takes and clears the sums of
    // frame N when it starts.
    localparam [2:0] DIV_IDLE  = 3'd0;
    localparam [2:0] DIV_TAKE  = 3'd1;
    localparam [2:0] DIV_SIGN  = 3'd2;
    localparam [2:0] DIV_RUN   = 3'd3;
    localparam [2:0] DIV_STORE = 3'd4;

    reg [2:0]   div_phase;
    reg [1:0]   div_cam;
    reg         div_parity;
    reg [4:0]   div_left;
    reg [7:0]   div_count;
    reg         div_neg_x;
    reg         div_neg_y;
    reg [22:0]  div_num_x;
    reg [22:0]  div_num_y;
    reg [7:0]   div_rem_x;
    reg [7:0]   div_rem_y;
    reg [1:0]   motion_pick;
    reg         motion_start;
    integer     cm;

    wire        motion_restart = (state == S_TRIG) && trig_restart;
    // motion_due is a cycle old, so it is ignored while the first cool-down
    // stage of a new mask frame or of a restart is up
    wire [3:0]  motion_wait    = motion_due & ~motion_ready & ~mask_cool;

    // Restoring division of the magnitudes, one quotient bit a cycle. A
    // trial that is not negative is below the count, so its bit 8 is zero.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  trial_x    = {1'b0, div_rem_x, div_num_x[21]} - {2'd0, div_count};
    wire [9:0]  trial_y    = {1'b0, div_rem_y, div_num_y[21]} - {2'd0, div_count};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [14:0] quotient_x = (div_count == 8'd0) ? 15'd0 : div_neg_x ? -div_num_x[14:0] : div_num_x[14:0];
    wire [14:0] quotient_y = (div_count == 8'd0) ? 15'd0 : div_neg_y ? -div_num_y[14:0] : div_num_y[14:0];

    always @(*) begin
        motion_pick = 2'd0;
        for (cm = 3; cm >= 0; cm = cm - 1)
            if (motion_wait[cm])
                motion_pick = cm[1:0];
        motion_start = div_phase == DIV_IDLE && motion_wait != 4'd0;
    end

    // The divider is stopped by a restart, which also clears the sums, and
    // the quotient of the frame before the restart is then formed from zero.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            div_phase    <= DIV_IDLE;
            motion_ready <= 4'd0;
            motion_add   <= 1'b0;
            for (cm = 0; cm < 4; cm = cm + 1) begin
                motion_sum_x[cm] <= 23'd0;
                motion_sum_y[cm] <= 23'd0;
                motion_count[cm] <= 8'd0;
            end
        end else begin
            motion_add <= (state == S_RES_COPY) && r_count;

            // Clamped motion of a converged or cap-reached result, added to
            // the camera's sums as copied a cycle before.
            if (motion_add) begin
                motion_sum_x[cam] <= motion_sel_x + {{2{c_x_q[20]}}, c_x_q};
                motion_sum_y[cam] <= motion_sel_y + {{2{c_y_q[20]}}, c_y_q};
                motion_count[cam] <= motion_sel_count + 8'd1;
            end

            case (div_phase)
            // the camera is registered before its sums are selected
            DIV_IDLE:
                if (motion_start) begin
                    div_cam   <= motion_pick;
                    div_phase <= DIV_TAKE;
                end

            DIV_TAKE: begin
                div_parity            <= !mask_frame[div_cam][0];
                div_count             <= motion_count[div_cam];
                div_num_x             <= motion_sum_x[div_cam];
                div_num_y             <= motion_sum_y[div_cam];
                motion_sum_x[div_cam] <= 23'd0;
                motion_sum_y[div_cam] <= 23'd0;
                motion_count[div_cam] <= 8'd0;
                div_phase             <= DIV_SIGN;
            end

            DIV_SIGN: begin
                div_neg_x <= div_num_x[22];
                div_neg_y <= div_num_y[22];
                div_num_x <= div_num_x[22] ? -div_num_x : div_num_x;
                div_num_y <= div_num_y[22] ? -div_num_y : div_num_y;
                div_rem_x <= 8'd0;
                div_rem_y <= 8'd0;
                div_left  <= 5'd21;
                div_phase <= DIV_RUN;
            end

            DIV_RUN: begin
                div_rem_x <= trial_x[9] ? {div_rem_x[6:0], div_num_x[21]} : trial_x[7:0];
                div_rem_y <= trial_y[9] ? {div_rem_y[6:0], div_num_y[21]} : trial_y[7:0];
                div_num_x <= {1'b0, div_num_x[20:0], !trial_x[9]};
                div_num_y <= {1'b0, div_num_y[20:0], !trial_y[9]};
                div_left  <= div_left - 5'd1;
                if (div_left == 5'd0)
                    div_phase <= DIV_STORE;
            end

            default: begin
                motion_ready[div_cam] <= 1'b1;
                div_phase             <= DIV_IDLE;
            end
            endcase

            // the mask of grid row 11 moves the mask frame on
            for (cm = 0; cm < 4; cm = cm + 1)
                if (mx_taken_q[cm] && mx_current[cm] && mask_row[cm] == 4'd11)
                    motion_ready[cm] <= 1'b0;

            if (motion_restart) begin
                div_phase    <= DIV_IDLE;
                motion_ready <= 4'd0;
                for (cm = 0; cm < 4; cm = cm + 1) begin
                    motion_sum_x[cm] <= 23'd0;
                    motion_sum_y[cm] <= 23'd0;
                    motion_count[cm] <= 8'd0;
                end
            end
        end
    end

    always @(posedge clk_core) begin
        motion_sel_x     <= motion_sum_x[cam];
        motion_sel_y     <= motion_sum_y[cam];
        motion_sel_count <= motion_count[cam];
    end

    always @(posedge clk_core)
        if (div_phase == DIV_STORE)
            motion_mem[{div_cam, div_parity}] <= {quotient_x, quotient_y};

    always @(posedge clk_core)
        if (go_det)
            taken_mem[{ev_cam_q, ev_frame_q[1:0]}] <= ev_taken;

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
            trig_after       <= 32'd1;
            trig_high_less   <= 16'd0;
            trig_next        <= 16'd0;
            start_frame      <= 16'd0;
            tr_have          <= 1'b0;
            hdr_cam          <= 2'd0;
            cut_valid        <= 4'd0;
            trk_valid_r      <= 4'd0;
            mx_valid_r       <= 4'd0;
            mx_taken         <= 4'd0;
            mx_taken_q       <= 4'd0;
            mask_cool        <= 4'd0;
            mask_cool2       <= 4'd0;
            mask_cool3       <= 4'd0;
            mask_cool4       <= 4'd0;
            mx_current       <= 4'd0;
            mask_final       <= 4'd0;
            disp_ready       <= 4'd0;
            rr_res           <= 2'd0;
            rr_disp          <= 2'd0;
            rr_mask          <= 2'd0;
            table_we         <= 1'b0;
            row_we_q         <= 1'b0;
            row_wbank_q      <= 8'd0;
            defer_wptr       <= {(DEFER_LOG2+1){1'b0}};
            defer_rptr       <= {(DEFER_LOG2+1){1'b0}};
            defer_head_valid <= 1'b0;
            defer_fill       <= 1'b0;
            defer_pending    <= 1'b0;
            head_ready       <= 1'b0;
            pk_valid         <= 1'b0;
            res_emit         <= 1'b0;
            dsp_load         <= 4'd0;
            trig_restart     <= 1'b0;
            defer_direct     <= 1'b0;
            defer_convert    <= 1'b0;
            lost_load        <= 1'b0;
            defer_full_q     <= 1'b0;
            fin_pending      <= 1'b0;
            for (c = 0; c < 4; c = c + 1) begin
                disp_frame[c]   <= 16'd0;
                disp_ptr[c]     <= 8'd0;
                mask_frame[c]   <= 16'd0;
                mask_row[c]     <= 4'd0;
                det_frame[c]    <= 16'd0;
                det_row[c]      <= 4'd0;
                id_counter[c]   <= 16'd0;
                cut_age[c]      <= 2'd0;
            end
            for (c = 0; c < 8; c = c + 1) begin
                row_live[c] <= 12'd0;
                busy[c]     <= 12'd0;
            end
        end else begin
            table_we    <= 1'b0;
            mask_final  <= final_now;
            disp_ready  <= ready_now;
            mask_cool   <= 4'd0;
            mask_cool2  <= mask_cool;
            mask_cool3  <= mask_cool2;
            mask_cool4  <= mask_cool3;

            // restart check of the next trigger, ready long before S_TRIG
            trig_restart <= !started || tr_number != trig_after;

            // row bookkeeping
            // The write is decoded into a bank and a grid row one-hot in the
            // cycle of its state, so each live and busy bit sees one gate.
            row_we_q    <= row_we;
            row_wbank_q <= row_we ? (8'd1 << row_addr[6:4]) : 8'd0;
            for (c = 0; c < 8; c = c + 1)
                for (g = 0; g < 12; g = g + 1)
                    if (row_wbank_q[c] && row_wgrid_q[g]) begin
                        row_live[c][g] <= 1'b1;
                        busy[c][g]     <= row_wbusy_q;
                    end

            // deferred head, judged one cycle ahead of its release
            defer_pending <= defer_wptr != defer_rptr;
            defer_fill    <= defer_take;
            if (defer_take)
                defer_rptr <= defer_rptr + 1'b1;
            if (defer_fill)
                defer_head_valid <= 1'b1;
            else if (idle_head)
                defer_head_valid <= 1'b0;
            head_ready <= defer_head_valid && !idle_head && started &&
                          serial_ge(trig_number[15:0], head_frame);

            // engine handshakes
            for (c = 0; c < 4; c = c + 1)
                if (trk_valid_r[c] && trk_ready[c])
                    trk_valid_r[c] <= 1'b0;

            // Mask offers. The ready of a mask crossing comes from the
            // camera's side of the device, so the acceptance passes two
            // registers, the first of which the placer keeps near the
            // crossing, and the offer drops two cycles late. The crossing
            // keeps its ready low for two cycles after it accepts, so the
            // offer still up then is not taken twice.
            mx_taken   <= mx_offer & mx_ready & ~mx_taken & ~mx_taken_q;
            mx_taken_q <= mx_taken;
            for (c = 0; c < 4; c = c + 1) begin
                if (mx_taken_q[c]) begin
                    mx_valid_r[c] <= 1'b0;
                    mask_cool[c]  <= 1'b1;
                    if (mx_current[c]) begin
                        if (mask_row[c] == 4'd11) begin
                            mask_row[c]   <= 4'd0;
                            mask_frame[c] <= mask_frame[c] + 16'd1;
                        end else begin
                            mask_row[c] <= mask_row[c] + 4'd1;
                        end
                    end
                end
            end

            // Wide loads, each enabled by one flip-flop set the cycle
            // before. defer_direct and res_emit are true for one cycle only.
            defer_direct  <= 1'b0;
            defer_convert <= 1'b0;
            lost_load     <= defer_convert;
            dsp_load      <= 4'd0;
            res_emit      <= state == S_RES_DIV;

            for (c = 0; c < 4; c = c + 1)
                if (dsp_load[c])
                    trk_valid_r[c] <= 1'b1;

            if (go_det) begin
                emit_return        <= S_DET_SUM;
                id_counter[ev_cam_q] <= ev_id_next;
            end

            // detector progress, taken in the idle state with the event
            for (c = 0; c < 4; c = c + 1)
                if (go_event && ev_row_step[c]) begin
                    det_frame[c] <= ev_last_row ? ev_frame_next : ev_frame_q;
                    det_row[c]   <= ev_last_row ? 4'd0 : ev_row_q + 4'd1;
                end

            case (state)

            // ----------------------------------------------------------------
            S_IDLE: begin
                fin_pending <= 1'b0;
                if (go_res) begin
                    cam    <= go_pick;
                    rr_res <= go_pick + 2'd1;
                    state  <= S_RES_A;
                end else if (go_mask) begin
                    cam     <= go_pick;
                    rr_mask <= go_pick + 2'd1;
                    state   <= S_MSK_A;
                end else if (go_head) begin
                    // a held-back record whose header has gone out
                    cam   <= defer_head[95:94];
                    state <= S_DEFER;
                end else if (go_event) begin
                    // The next state comes from the kind flags decoded with
                    // go_event, not from the event copy, to keep the event
                    // word off the state register. A new record goes out
                    // now, the table entry of the next frame after it.
                    cam <= ev_cam_q;
                    if (go_det)
                        state <= S_EMIT_PREP;
                    else if (go_flag && tr_have)
                        state <= S_TRIG;
                    else
                        state <= S_GAP;
                    if (go_trig)
                        tr_have <= 1'b1;
                    case (ev_kind_q)
                    EV_CAM_LOST: begin
                        // the frame after the named one carries no track on
                        cut_valid[ev_cam_q] <= started;
                        cut_age[ev_cam_q]   <= 2'd0;

                        // Masks of that frame already sent go out again,
                        // empty, from grid row 0. An offer still up is then
                        // no longer current, and the cool-down covers the
                        // readiness of the new row.
                        if (started && ev_mask_next) begin
                            mask_row[ev_cam_q]   <= 4'd0;
                            mx_current[ev_cam_q] <= 1'b0;
                            mask_cool[ev_cam_q]  <= 1'b1;
                        end
                    end
                    default: ;
                    endcase
                end else if (go_disp) begin
                    cam     <= go_pick;
                    rr_disp <= go_pick + 2'd1;
                    state   <= S_DSP_A;
                end
            end

            S_GAP:  state <= S_GAP2;
            S_GAP2: state <= S_GAP3;
            S_GAP3: state <= S_IDLE;

            // ----------------------------------------------------------------
            // Trigger: history, restart when the numbering jumps, headers
            // ----------------------------------------------------------------
            S_TRIG: begin
                tr_have <= 1'b0;
                for (c = 0; c < 4; c = c + 1)
                    if (cut_valid[c]) begin
                        cut_age[c] <= cut_age[c] + 2'd1;
                        if (cut_age[c] == 2'd3)
                            cut_valid[c] <= 1'b0;
                    end
                if (trig_restart) begin
                    // Frame tr_number - 1 is treated as empty, finished and
                    // reported, so both frames' masks go out empty at once.
                    started     <= 1'b1;
                    start_frame <= tr_number[15:0];
                    cut_valid   <= 4'd0;
                    mask_cool   <= 4'hf;
                    defer_rptr  <= defer_wptr;
                    defer_head_valid <= 1'b0;
                    defer_fill  <= 1'b0;
                    defer_pending <= 1'b0;
                    head_ready  <= 1'b0;
                    for (c = 0; c < 4; c = c + 1) begin
                        mx_current[c] <= mx_frame_r[c] == tr_before && mx_row_r[c] == 4'd0;
                        disp_frame[c] <= tr_before;
                        disp_ptr[c]   <= 8'd0;
                        mask_frame[c] <= tr_before;
                        mask_row[c]   <= 4'd0;
                        det_frame[c]  <= tr_number[15:0];
                        det_row[c]    <= 4'd0;
                    end
                    for (c = 0; c < 8; c = c + 1) begin
                        row_live[c] <= 12'd0;
                        busy[c]     <= 12'd0;
                    end
                end
                hdr_cam <= 2'd0;
                state   <= S_HDR;
            end

            S_HDR: begin
                cam         <= hdr_cam;
                pk_valid    <= 1'b1;
                emit_return <= S_HDR_NEXT;
                state       <= S_EMIT;
            end

            S_HDR_NEXT: begin
                if (hdr_cam == 2'd3) begin
                    trig_number    <= tr_number;
                    trig_after     <= tr_number + 32'd1;
                    trig_high_less <= tr_number[31:16] - 16'd1;
                    trig_next      <= tr_number[15:0] + 16'd1;
                    state          <= S_GAP;
                end else begin
                    hdr_cam <= hdr_cam + 2'd1;
                    state   <= S_HDR;
                end
            end

            // ----------------------------------------------------------------
            // Result: table entry and in-flight bit, record, prediction
            // ----------------------------------------------------------------
            S_RES_A:    state <= S_RES_W;
            S_RES_W:    state <= S_RES_V;
            S_RES_V:    state <= S_RES_U;
            S_RES_U:    state <= S_RES_B;
            S_RES_B:    state <= S_RES_C;

            S_RES_C: begin
                fin_pending <= row_flight[r_cell[3:0]];
                state       <= S_RES_PRED;
            end

            S_RES_PRED:  state <= S_RES_CLAMP;
            S_RES_CLAMP: state <= S_RES_SUM;
            S_RES_SUM:   state <= S_RES_COPY;
            S_RES_COPY:  state <= S_RES_DIV;
            S_RES_DIV:  state <= S_RES_CELL;

            S_RES_CELL: begin
                emit_return <= S_RES_NEXT;
                state       <= S_EMIT_PREP;
            end

            S_RES_NEXT: begin
                if (r_hit && (r_status == ST_CONVERGED || r_status == ST_CAP))
                    state <= S_INS_A;
                else
                    state <= S_DONE;
            end

            // ----------------------------------------------------------------
            // Prediction of a new detection to d + v
            // ----------------------------------------------------------------
            S_DET_SUM:  state <= S_DET_COPY;
            S_DET_COPY: state <= S_DET_DIV;
            S_DET_DIV:  state <= S_DET_CELL;
            S_DET_CELL: state <= S_INS_A;

            // ----------------------------------------------------------------
            // Insertion into the table of ins_frame, with merge
            // ----------------------------------------------------------------
            S_INS_A: state <= ins_inside ? S_INS_W : S_DEFER;
            S_INS_W: state <= S_INS_V;
            S_INS_V: state <= S_INS_U;
            S_INS_U: state <= S_INS_B;
            S_INS_B: state <= S_INS_X;
            S_INS_X: state <= S_INS_C;

            S_INS_C: begin
                if (!ins_window) begin
                    state <= S_DONE;
                end else if (ins_late) begin
                    state <= S_DEFER;
                end else if (ins_free) begin
                    table_we <= 1'b1;
                    state    <= S_DONE;
                end else begin
                    state <= S_INS_D;
                end
            end

            S_INS_D: state <= S_INS_E;

            S_INS_E: begin
                if (keep_new)
                    table_we <= 1'b1;
                state <= S_DEFER;
            end

            // ----------------------------------------------------------------
            // Record of a later frame held back, counted as a drop when full
            // ----------------------------------------------------------------
            // The release checks are registered here and used in the next
            // state, because they fed the wide emit enables directly.
            S_DEFER: begin
                defer_direct <= started && serial_ge(trig_number[15:0], defer_frame);
                defer_full_q <= defer_full && !defer_take;
                state        <= S_DEFER_GO;
            end

            S_DEFER_GO: begin
                defer_convert <= defer_direct && defer_cut && defer_age0;
                if (defer_direct) begin
                    // header already out, no need to wait
                    emit_return  <= S_DONE;
                    state        <= S_EMIT_PREP;
                end else if (!defer_full_q) begin
                    defer_wptr <= defer_wptr + 1'b1;
                    state      <= S_DONE;
                end else begin
                    emit_return <= S_DONE;
                    state       <= S_EMIT_PREP;
                end
            end

            S_EMIT_PREP: state <= S_EMIT_LOAD;

            S_EMIT_LOAD: begin
                pk_valid <= 1'b1;
                state    <= S_EMIT;
            end

            S_EMIT: begin
                // constant targets, so synthesis can recode the state
                if (pk_ready) begin
                    pk_valid <= 1'b0;
                    case (emit_return)
                    S_HDR_NEXT: state <= S_HDR_NEXT;
                    S_RES_NEXT: state <= S_RES_NEXT;
                    S_DET_SUM:  state <= S_DET_SUM;
                    default:    state <= S_DONE;
                    endcase
                end
            end

            // A result counts as finished only once its in-flight bit is
            // cleared, after its prediction has been written, so no mask can
            // go out without it.
            S_DONE: state <= fin_pending ? S_FIN_A : S_GAP;

            S_FIN_A: begin
                fin_pending <= 1'b0;
                state       <= S_FIN_W;
            end

            S_FIN_W: state <= S_FIN_V;
            S_FIN_V: state <= S_FIN_U;
            S_FIN_U: state <= S_FIN_B;
            S_FIN_B: state <= S_FIN_X;
            S_FIN_X: state <= S_FIN_C;
            S_FIN_C: state <= S_GAP;

            // ----------------------------------------------------------------
            // Dispatch: next occupied cell of the current row, or next row
            // ----------------------------------------------------------------
            S_DSP_A: state <= S_DSP_B;
            S_DSP_B: state <= S_DSP_W;
            S_DSP_W: state <= S_DSP_V;
            S_DSP_V: state <= S_DSP_U;
            S_DSP_U: state <= S_DSP_C;
            S_DSP_C: state <= S_DSP_K;
            S_DSP_K: state <= S_DSP_D;
            S_DSP_D: state <= S_DSP_E;

            S_DSP_E: begin
                if (!d_found) begin
                    if (d_ptr[7:4] == 4'd11) begin
                        disp_ptr[cam]   <= 8'd0;
                        disp_frame[cam] <= d_frame + 16'd1;
                    end else begin
                        disp_ptr[cam] <= {d_ptr[7:4] + 4'd1, 4'd0};
                    end
                    state <= S_GAP;
                end else begin
                    if (d_cell == 8'd191) begin
                        disp_ptr[cam]   <= 8'd0;
                        disp_frame[cam] <= d_frame + 16'd1;
                    end else begin
                        disp_ptr[cam] <= d_cell + 8'd1;
                    end
                    state <= S_DSP_F;
                end
            end

            S_DSP_F: state <= S_DSP_G;
            S_DSP_G: state <= S_DSP_H;

            S_DSP_H: state <= S_DSP_I;

            S_DSP_I: begin
                dsp_load <= d_kill ? 4'd0 : (4'd1 << cam);
                state    <= S_DSP_J;
            end

            S_DSP_J: state <= d_kill ? S_DEFER : S_GAP;

            // ----------------------------------------------------------------
            // Mask offer of the next final grid row
            // ----------------------------------------------------------------
            S_MSK_A: state <= S_MSK_W;
            S_MSK_W: state <= S_MSK_V;
            S_MSK_V: state <= S_MSK_U;
            S_MSK_U: state <= S_MSK_B;
            S_MSK_B: state <= S_MSK_C;

            S_MSK_C: begin
                mx_valid_r[cam] <= 1'b1;
                mx_current[cam] <= 1'b1;
                state           <= S_GAP;
            end

            default: state <= S_IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Main sequence data path
    // ------------------------------------------------------------------------

    // These registers carry no reset. Each is written in the sequence before
    // any state, valid bit or emit that reads it, and a restart of the
    // sequence returns to S_IDLE, so stale values are never used.
    always @(posedge clk_core) begin
        tr_before <= tr_number[15:0] - 16'd1;

        // Frame compares of the emit item, taken every cycle. The item is
        // loaded as S_EMIT_PREP begins and read in S_EMIT_LOAD.
        emit_wrap <= e_frame > trig_number[15:0];
        emit_hit  <= hist_number[e_frame[1:0]][15:0] == e_frame;

        // The compares of the division by five are taken every cycle and
        // counted in S_RES_DIV, so the division spans two cycles.
        q_step_x <= fifth_steps(q_ix[9:3]);
        q_step_y <= fifth_steps({1'b0, q_iy[8:3]});

        // the same for a held-back detection, counted in S_EMIT_LOAD
        lost_step_x <= fifth_steps(defer_lost_x[17:11]);
        lost_step_y <= fifth_steps({1'b0, defer_lost_y[16:11]});

        // motion taken by the detections of the held-back record's previous frame
        defer_taken <= taken_mem[{cam, defer_frame[1:0] - 2'd1}];

        if (res_emit) begin
            e_kind       <= ITEM_RECORD;
            e_frame      <= r_frame;
            e_status     <= r_status;
            e_cell       <= r_cell;
            e_id         <= r_hit ? t_id : 16'd0;
            e_age        <= r_hit ? t_age : 8'd0;
            e_iterations <= r_iterations;
            e_x          <= {r_x[19], r_x};
            e_y          <= {r_y[19], r_y};
            e_residual   <= r_residual;
        end
        if (defer_direct) begin
            e_kind       <= ITEM_RECORD;
            e_frame      <= defer_frame;
            e_status     <= defer_cut ? ST_CAM_LOST : defer_entry[69:66];
            e_cell       <= defer_entry[77:70];
            e_id         <= defer_entry[65:50];
            e_age        <= defer_entry[49:42];
            e_iterations <= 4'd0;
            e_x          <= defer_entry[41:21];
            e_y          <= defer_entry[20:0];
            e_residual   <= 16'd0;
        end
        for (cl = 0; cl < 4; cl = cl + 1)
            if (dsp_load[cl]) begin
                trk_frame_r[cl]     <= d_frame;
                trk_cell_r[cl]      <= d_cell;
                trk_prev_x_r[cl]    <= d_prev_x;
                trk_prev_y_r[cl]    <= d_prev_y;
                trk_pred_x_r[cl]    <= d_pred_x;
                trk_pred_y_r[cl]    <= d_pred_y;
                trk_cap_r[cl]       <= d_cap;
                trk_epsilon_r[cl]   <= d_epsilon;
                trk_min_trace_r[cl] <= d_min_trace;
                trk_reject_r[cl]    <= d_reject;
            end

        if (go_res) begin
            r_frame      <= res_frame[go_pick * 16 +: 16];
            r_cell       <= res_cell[go_pick * 8 +: 8];
            r_status     <= res_status[go_pick * 4 +: 4];
            r_x          <= res_x[go_pick * 20 +: 20];
            r_y          <= res_y[go_pick * 20 +: 20];
            r_residual   <= res_residual[go_pick * 16 +: 16];
            r_iterations <= res_iterations[go_pick * 4 +: 4];
        end
        if (go_det) begin
            e_kind        <= ITEM_RECORD;
            e_frame       <= ev_frame_q;
            e_status      <= ST_NEW;
            e_cell        <= ev_data_q[49:42];
            e_id          <= ev_id;
            e_age         <= 8'd0;
            e_iterations  <= 4'd0;
            e_x           <= {3'd0, ev_data_q[41:32], 8'd0};
            e_y           <= {4'd0, ev_data_q[31:23], 8'd0};
            e_residual    <= ev_data_q[15:0];
            ins_frame     <= ev_frame_next;
            ins_cell      <= ev_data_q[49:42];
            ins_id        <= ev_id;
            ins_age       <= 8'd0;
            ins_prev_cell <= ev_data_q[49:42];
            ins_px        <= {2'd0, ev_data_q[41:32], 8'd0};
            ins_py        <= {3'd0, ev_data_q[31:23], 8'd0};
            ins_dx        <= ev_taken[29:15];
            ins_dy        <= ev_taken[14:0];
            ins_inside    <= 1'b1;
        end

        // trigger entries, each on its own decoded flag
        if (go_trig) begin
            tr_number <= ev_data_q[63:32];
            tr_time   <= ev_data_q[31:0];
        end
        if (go_cfg) begin
            tr_min_trace <= ev_data_q[63:32];
            tr_cap       <= ev_data_q[31:28];
            tr_epsilon   <= ev_data_q[27:20];
            tr_reject    <= ev_data_q[19:12];
            tr_predictor <= ev_data_q[4];
            tr_lost_now  <= ev_data_q[3:0];
        end
        if (go_flag) begin
            tr_event_frame <= ev_data_q[63:48];
            tr_event_flags <= ev_data_q[31:0];
        end
        if (go_lost)
            cut_frame[ev_cam_q] <= ev_frame_next;

        case (state)
        S_IDLE:
            if (go_head)
                defer_entry <= defer_head;

        // trigger history
        S_TRIG: begin
            hist_number[tr_number[1:0]]     <= tr_number;
            hist_time[tr_number[1:0]]       <= tr_time;
            hist_min_trace[tr_number[1:0]]  <= tr_min_trace;
            hist_cap[tr_number[1:0]]        <= tr_cap;
            hist_epsilon[tr_number[1:0]]    <= tr_epsilon;
            hist_reject[tr_number[1:0]]     <= tr_reject;
            hist_predictor[tr_number[1:0]]  <= tr_predictor;
            hist_lost_now[tr_number[1:0]]   <= tr_lost_now;
            hist_cut_before[tr_number[1:0]] <= {tr_event_flags[24], tr_event_flags[16],
                                                tr_event_flags[8], tr_event_flags[0]};
        end

        S_HDR: begin
            e_kind    <= ITEM_HEADER;
            e_frame32 <= tr_number;
            e_time    <= tr_time;
        end

        // result and prediction
        S_RES_A: begin
            row_addr    <= {cam, r_frame[0], r_cell[7:4]};
            table_raddr <= table_address(cam, r_frame[0], r_cell);
        end

        S_RES_B: begin
            row_occ    <= row_read[15:0];
            row_flight <= row_read[31:16];
        end

        // velocity registered here, clamped over the next two states
        S_RES_C: begin
            r_hit      <= row_flight[r_cell[3:0]];
            r_count    <= row_flight[r_cell[3:0]] && (r_status == ST_CONVERGED || r_status == ST_CAP);
            velocity_x <= p_x - {t_px[19], t_px};
            velocity_y <= p_y - {t_py[19], t_py};
        end

        // clamp decided here, applied in the next state
        S_RES_PRED: begin
            over_x_q  <= over_x;
            under_x_q <= under_x;
            over_y_q  <= over_y;
            under_y_q <= under_y;
        end

        S_RES_CLAMP: begin
            c_x_q <= c_x;
            c_y_q <= c_y;
        end

        S_RES_SUM: begin
            q_ix <= q_sum_x[20:8];
            q_iy <= q_sum_y[20:8];
            q_dx <= c_x_q[14:0];
            q_dy <= c_y_q[14:0];
        end

        S_RES_DIV, S_DET_DIV: begin
            q_col_q <= q_col;
            q_row_q <= q_row;
        end

        S_RES_CELL: begin
            q_inside <= q_in_x && q_in_y;
            q_cell   <= {q_row_q, q_col_q};
        end

        S_RES_NEXT: begin
            ins_frame     <= r_frame + 16'd1;
            ins_cell      <= q_cell;
            ins_id        <= t_id;
            ins_age       <= next_age;
            ins_prev_cell <= r_cell;
            ins_px        <= r_x;
            ins_py        <= r_y;
            ins_dx        <= q_dx;
            ins_dy        <= q_dy;
            ins_inside    <= q_inside;
        end

        // detection prediction, cell of d + v
        S_DET_SUM: begin
            q_ix <= ins_qx[20:8];
            q_iy <= ins_qy[20:8];
        end

        S_DET_CELL: begin
            ins_cell   <= {q_row_q, q_col_q};
            ins_inside <= q_in_x && q_in_y;
        end

        // insertion
        S_INS_A: begin
            row_addr     <= {cam, ins_frame[0], ins_cell[7:4]};
            table_raddr  <= table_address(cam, ins_frame[0], ins_cell);
            c_disp_frame <= disp_frame[cam];
            c_disp_ptr   <= disp_ptr[cam];
            if (!ins_inside)
                defer_entry <= {cam, ins_frame, 8'hff, ST_OUT, ins_id, ins_age, ins_qx, ins_qy};
        end

        S_INS_B: begin
            row_occ    <= row_read[15:0];
            row_flight <= row_read[31:16];
            ins_window <= (ins_frame - c_disp_frame) <= 16'd2;
            ins_late   <= (ins_frame == c_disp_frame) && (ins_cell < c_disp_ptr);
        end

        // the cell test is registered, because the row write and the
        // next state both depend on it
        S_INS_X: begin
            ins_free      <= ins_window && !ins_late && !row_occ[ins_cell[3:0]];
            row_busy_next <= row_flight != 16'd0;
        end

        S_INS_C: begin
            table_waddr <= table_raddr;
            if (ins_window && ins_late)
                defer_entry <= {cam, ins_frame, ins_cell, ST_MERGED, ins_id, ins_age, ins_qx, ins_qy};
        end

        // older track kept, lower previous cell on equal age
        S_INS_D:
            keep_new <= ins_age > t_age || (ins_age == t_age && ins_prev_cell < t_prev_cell);

        S_INS_E: begin
            if (keep_new)
                defer_entry <= {cam, ins_frame, ins_cell, ST_MERGED, t_id, t_age, t_qx, t_qy};
            else
                defer_entry <= {cam, ins_frame, ins_cell, ST_MERGED, ins_id, ins_age, ins_qx, ins_qy};
        end

        // deferred records
        S_DEFER: begin
            defer_hist_cut <= defer_cuts[cam];
            defer_age0     <= defer_entry[49:42] == 8'd0;
        end

        // An age-0 record of a frame after a cut frame is a detection of
        // the cut frame, so it ends at d = Q - v in the cell of d.
        S_DEFER_GO: begin
            if (!defer_direct && defer_full_q)
                e_kind <= ITEM_DROP;
            defer_lost_x <= defer_entry[41:21] - {{6{defer_taken[29]}}, defer_taken[29:15]};
            defer_lost_y <= defer_entry[20:0] - {{6{defer_taken[14]}}, defer_taken[14:0]};
        end

        S_EMIT_PREP:
            if (defer_convert) begin
                e_x <= defer_lost_x;
                e_y <= defer_lost_y;
            end

        S_EMIT_LOAD: begin
            e_frame32 <= {emit_wrap ? trig_high_less : trig_number[31:16], e_frame};
            e_time    <= emit_hit ? hist_time[e_frame[1:0]] : 32'd0;
            if (lost_load)
                e_cell <= {lost_row, lost_col};
        end

        S_FIN_A: begin
            row_addr <= {cam, r_frame[0], r_cell[7:4]};
            fin_keep <= ~(16'd1 << r_cell[3:0]);
        end

        S_FIN_B: begin
            row_occ    <= row_read[15:0];
            row_flight <= row_read[31:16];
        end

        // fin_keep is a register of its own, so synthesis does not merge
        // the flag into the cell decode of the row write
        S_FIN_X:
            row_busy_next <= (row_flight & fin_keep) != 16'd0;

        // dispatch
        S_DSP_A: begin
            d_frame <= disp_frame[cam];
            d_ptr   <= disp_ptr[cam];
        end

        // Tracks of a frame lost at its trigger, and of the frame after a
        // frame cut by a loss, end camera-lost at their prediction.
        S_DSP_B: begin
            row_addr <= {cam, d_frame[0], d_ptr[7:4]};
            d_mask   <= 16'hffff << d_ptr[3:0];
        end

        S_DSP_C: begin
            row_occ    <= row_read[15:0];
            row_flight <= row_read[31:16];
            d_kill     <= hist_lost_now[d_frame[1:0]][cam] ||
                          (cut_disp[cam] && hist_cut_before[d_frame[1:0]][cam]);
        end

        // cells from the pointer on, registered before the search
        S_DSP_K:
            d_avail <= row_occ & d_mask;

        S_DSP_D: begin
            d_found       <= d_avail != 16'd0;
            d_cell        <= {d_ptr[7:4], first_set16(d_avail)};
            row_busy_next <= row_flight != 16'd0 || !d_kill;
        end

        S_DSP_E:
            if (d_found)
                table_raddr <= table_address(cam, d_frame[0], d_cell);

        // One dispatch word is staged here, so the table read and the hist
        // lookup do not fan out to the offers of all four engines.
        S_DSP_I: begin
            d_prev_x    <= t_px;
            d_prev_y    <= t_py;
            d_pred_x    <= t_qx[19:0];
            d_pred_y    <= t_qy[19:0];
            d_cap       <= hist_cap[d_frame[1:0]];
            d_epsilon   <= hist_epsilon[d_frame[1:0]];
            d_min_trace <= hist_min_trace[d_frame[1:0]];
            d_reject    <= hist_reject[d_frame[1:0]];
            if (d_kill)
                defer_entry <= {cam, d_frame, d_cell, ST_CAM_LOST, t_id, t_age, t_qx, t_qy};
        end

        // mask offer
        S_MSK_A:
            row_addr <= {cam, mask_frame[cam][0], mask_row[cam]};

        S_MSK_B: begin
            row_occ <= row_read[15:0];
            m_cut   <= cut_mask[cam];
        end

        S_MSK_C: begin
            mx_frame_r[cam] <= mask_frame[cam];
            mx_row_r[cam]   <= mask_row[cam];
            mx_bits_r[cam]  <= m_cut ? 16'd0 : row_occ;
        end

        default: ;
        endcase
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
            assign trk_reject[n*8 +: 8]      = trk_reject_r[n];
            assign mx_frame[n*16 +: 16]      = mx_frame_r[n];
            assign mx_row[n*4 +: 4]          = mx_row_r[n];
            assign mx_bits[n*16 +: 16]       = mx_bits_r[n];
        end
    endgenerate

    // The crossings get their own copy of the offer flags. The copy drives
    // the acceptance of every arrival register, so the placer pulls it
    // towards the crossing; the manager's mask pick and idle decision read
    // mx_valid_r, which stays beside them. keep stops Yosys from merging the
    // two. The copy is set and cleared in the same cycles as mx_valid_r.
    wire [3:0] mx_offer_set = (state == S_MSK_C) ? (4'd1 << cam) : 4'd0;

    (* keep *)
    always @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n)
            mx_offer <= 4'd0;
        else
            mx_offer <= (mx_offer & ~mx_taken_q) | mx_offer_set;

    assign trk_valid = trk_valid_r;
    assign mx_valid  = mx_offer;

`ifndef SYNTHESIS
    // ------------------------------------------------------------------------
    // Simulation checks of the registered decisions
    // ------------------------------------------------------------------------

    // Every decision taken from a copy or a compare registered ahead is
    // checked where it is used against the same decision taken from the
    // live registers, so a lag that is not covered stops the simulation.
    reg [15:0]  check_ahead;
    reg         check_det_ok;
    reg         check_final;
    reg         check_ready;
    reg         check_advance;
    reg         check_over_x;
    reg         check_under_x;
    reg         check_over_y;
    reg         check_under_y;
    reg [31:0]  check_row;
    reg         check_on;

    // Motion bookkeeping kept from dispatches and finished results alone:
    // tracks in flight by {camera, frame[1:0]}, and by {camera, frame
    // parity} the frame whose quotient is stored and whether a result of
    // that frame was counted after its division started.
    integer     check_flight       [0:15];
    reg [15:0]  check_motion_frame [0:7];
    reg [7:0]   check_motion_late;
    reg [15:0]  check_div_frame;
    integer     cc;

    wire [15:0] check_previous = ev_frame_q - 16'd1;
    wire [6:0]  check_q_col    = q_ix[9:3] / 7'd5;
    wire [6:0]  check_q_row    = {1'b0, q_iy[8:3]} / 7'd5;
    wire [6:0]  check_lost_col = defer_lost_x[17:11] / 7'd5;
    wire [6:0]  check_lost_row = {1'b0, defer_lost_y[16:11]} / 7'd5;
    wire [15:0] check_avail    = row_occ & (16'hffff << d_ptr[3:0]);
    wire [15:0] check_finished = mask_frame[motion_pick] - 16'd1;

    // Checks start in the cycle after reset, because a simulator may hold
    // the reset from time 0 without the edge that loads the registers.
    initial begin
        check_on          = 1'b0;
        check_motion_late = 8'd0;
        for (cc = 0; cc < 16; cc = cc + 1)
            check_flight[cc] = 0;
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            check_on <= 1'b0;
        else
            check_on <= 1'b1;
    end

    // readiness of the current camera from the live counters
    always @(*) begin
        check_ahead  = det_frame[cam] - mask_frame[cam];
        check_det_ok = !check_ahead[15] ||
                       (&check_ahead && {1'b0, det_row[cam]} > {1'b0, mask_row[cam]} + 5'd2);
        check_final  = started && mask_frame[cam] == disp_frame[cam] &&
            busy[{cam, !mask_frame[cam][0]}] == 12'd0 && check_det_ok && motion_ready[cam] &&
            check_motion_frame[{cam, !mask_frame[cam][0]}] === mask_frame[cam] - 16'd1;
        check_ready  = started && !trk_valid_r[cam] &&
            (mask_frame[cam] != disp_frame[cam] || mask_row[cam] > disp_ptr[cam][7:4]) &&
            disp_frame[cam] != trig_next;
    end

    // event decode, clamp and row read from the live registers
    always @(*) begin
        if (ev_row_q >= 4'd11)
            check_advance = serial_gt(ev_frame_q + 16'd1, det_frame[ev_cam_q]);
        else
            check_advance = serial_gt(ev_frame_q, det_frame[ev_cam_q]) ||
                            (ev_frame_q == det_frame[ev_cam_q] && ev_row_q >= det_row[ev_cam_q]);
        check_over_x  = !velocity_x[20] && (|velocity_x[19:14] || (&velocity_x[13:12] && |velocity_x[11:0]));
        check_under_x = velocity_x[20] && (!(&velocity_x[19:14]) || velocity_x[13:12] == 2'b00);
        check_over_y  = !velocity_y[20] && (|velocity_y[19:14] || (&velocity_y[13:12] && |velocity_y[11:0]));
        check_under_y = velocity_y[20] && (!(&velocity_y[19:14]) || velocity_y[13:12] == 2'b00);
        check_row     = row_live[row_addr[6:4]][row_addr[3:0]] ? row_ram[row_addr] : 32'd0;
    end

    // motion bookkeeping
    always @(posedge clk_core) begin
        if (motion_restart) begin
            for (cc = 0; cc < 16; cc = cc + 1)
                check_flight[cc] <= 0;
        end else begin
            for (cc = 0; cc < 4; cc = cc + 1)
                if (dsp_load[cc])
                    check_flight[{cc[1:0], d_frame[1:0]}] <= check_flight[{cc[1:0], d_frame[1:0]}] + 1;
            if (state == S_FIN_C)
                check_flight[{cam, r_frame[1:0]}] <= check_flight[{cam, r_frame[1:0]}] - 1;
        end

        if (motion_start)
            check_div_frame <= check_finished;
        if (div_phase == DIV_STORE) begin
            check_motion_frame[{div_cam, div_parity}] <= check_div_frame;
            check_motion_late[{div_cam, div_parity}]  <= 1'b0;
        end
        if (motion_add && (check_motion_frame[{cam, r_frame[0]}] == r_frame ||
                           (div_phase != DIV_IDLE && div_cam == cam && check_div_frame == r_frame)))
            check_motion_late[{cam, r_frame[0]}] <= 1'b1;
    end

    always @(posedge clk_core) if (check_on === 1'b1) begin
        // The motion that a detection takes must be the quotient of its
        // camera's previous frame, formed once every track of that frame
        // had finished, with no result of that frame counted later.
        if (state == S_IDLE && go_det &&
            (check_motion_frame[{ev_cam_q, check_previous[0]}] !== check_previous ||
             check_motion_late[{ev_cam_q, check_previous[0]}] !== 1'b0 ||
             check_flight[{ev_cam_q, check_previous[1:0]}] != 0 ||
             !serial_gt(disp_frame[ev_cam_q], check_previous)))
            $fatal(1, "track_manager: detection of camera %0d frame %0d takes motion that is not the final motion of frame %0d",
                   ev_cam_q, ev_frame_q, check_previous);

        if (motion_start &&
            (check_flight[{motion_pick, check_finished[1:0]}] != 0 ||
             !serial_gt(disp_frame[motion_pick], check_finished)))
            $fatal(1, "track_manager: motion of camera %0d frame %0d formed before its tracks finished",
                   motion_pick, check_finished);

        if (motion_add && {motion_sel_x, motion_sel_y, motion_sel_count} !==
                          {motion_sum_x[cam], motion_sum_y[cam], motion_count[cam]})
            $fatal(1, "track_manager: copy of the motion sums differs from the live sums");

        if (motion_add && div_phase == DIV_TAKE && div_cam == cam)
            $fatal(1, "track_manager: result of camera %0d counted while the divider takes its sums", cam);

        if (state == S_IDLE && go_det &&
            ev_taken !== ((hist_predictor[ev_frame_q[1:0]] && !hist_cut_before[ev_frame_q[1:0]][ev_cam_q]) ?
                          motion_mem[{ev_cam_q, !ev_frame_q[0]}] : 30'd0))
            $fatal(1, "track_manager: motion of a detection differs from the live motion");

        if (state == S_EMIT_PREP && defer_convert &&
            (defer_taken !== taken_mem[{cam, defer_frame[1:0] - 2'd1}] || defer_lost_x[7:0] != 8'd0 ||
             defer_lost_y[7:0] != 8'd0 || defer_lost_x[20:18] != 3'd0 || defer_lost_y[20:17] != 4'd0))
            $fatal(1, "track_manager: record of a detection of a cut frame not taken back to a pixel");

        if (go_event && ev_data_q !== ev_rd_data)
            $fatal(1, "track_manager: event copy differs from the FIFO head");

        if (state == S_IDLE && go_event &&
            (ev_frame_next !== ev_frame_q + 16'd1 || ev_last_row !== (ev_row_q >= 4'd11) ||
             ev_row_step !== ((ev_kind_q == EV_ROW_DONE && started && check_advance) ? 4'd1 << ev_cam_q : 4'd0)))
            $fatal(1, "track_manager: event decode differs from the live compare");

        if (go_event && state != S_IDLE)
            $fatal(1, "track_manager: event taken outside the idle state");

        if (state == S_IDLE && go_event &&
            go_det !== (ev_kind_q == EV_DETECTION && started && serial_ge(ev_frame_q, start_frame)))
            $fatal(1, "track_manager: detection keep differs from the live compare");

        if (state == S_IDLE && go_det &&
            (ev_id !== id_counter[ev_cam_q] || ev_id_next !== id_counter[ev_cam_q] + 16'd1))
            $fatal(1, "track_manager: track id copy differs from the counter");

        // A wrap of mask_frame onto the frame after the loss in the last two
        // cycles leaves no row of it sent, so only a miss with rows sent
        // counts.
        if (state == S_IDLE && go_lost &&
            ((ev_mask_next && mask_frame[ev_cam_q] != ev_frame_q + 16'd1) ||
             (!ev_mask_next && mask_frame[ev_cam_q] == ev_frame_q + 16'd1 && mask_row[ev_cam_q] != 4'd0)))
            $fatal(1, "track_manager: mask frame compare of a loss differs from the live compare");

        if (state == S_RES_CLAMP &&
            {over_x_q, under_x_q, over_y_q, under_y_q} !== {check_over_x, check_under_x, check_over_y, check_under_y})
            $fatal(1, "track_manager: clamp decision differs from the velocity");

        if (state == S_EMIT_LOAD &&
            (emit_wrap !== (e_frame > trig_number[15:0]) ||
             emit_hit !== (hist_number[e_frame[1:0]][15:0] == e_frame)))
            $fatal(1, "track_manager: emit frame compare differs from the live compare");

        if ((state == S_RES_CELL || state == S_DET_CELL) && q_in_x && q_in_y &&
            {3'd0, q_row_q, 3'd0, q_col_q} !== {check_q_row, check_q_col})
            $fatal(1, "track_manager: cell of a prediction differs from the division by 40");

        if (state == S_EMIT_LOAD && lost_load &&
            {3'd0, lost_row, 3'd0, lost_col} !== {check_lost_row, check_lost_col})
            $fatal(1, "track_manager: cell of a held-back detection differs from the division by 40");

        if (state == S_DSP_E && (d_found !== (check_avail != 16'd0) ||
                                 (d_found && d_cell[3:0] !== first_set16(check_avail))))
            $fatal(1, "track_manager: next occupied cell differs from the live search");

        if (row_we && row_busy_next !== (row_wdata[31:16] != 16'd0))
            $fatal(1, "track_manager: busy flag of the row write differs from the written row");

        if ((state == S_RES_B || state == S_INS_B || state == S_FIN_B || state == S_DSP_C ||
             state == S_MSK_B) && row_read !== check_row)
            $fatal(1, "track_manager: row read differs from the live row");

        if (state == S_DSP_D &&
            d_kill !== (hist_lost_now[d_frame[1:0]][cam] ||
                        (cut_valid[cam] && cut_frame[cam] == d_frame &&
                         hist_cut_before[d_frame[1:0]][cam])))
            $fatal(1, "track_manager: dispatch kill differs from the live compare");

        if (state == S_MSK_C &&
            m_cut !== (cut_valid[cam] && cut_frame[cam] == mask_frame[cam]))
            $fatal(1, "track_manager: mask cut differs from the live compare");

        if (state == S_DEFER_GO &&
            defer_cut !== (cut_valid[cam] && cut_frame[cam] == defer_frame && defer_cuts[cam]))
            $fatal(1, "track_manager: held-back cut differs from the live compare");

        if (state == S_MSK_C && !check_final)
            $fatal(1, "track_manager: mask of camera %0d frame %0d row %0d offered before it is final",
                   cam, mask_frame[cam], mask_row[cam]);

        if (state == S_DSP_A && !check_ready)
            $fatal(1, "track_manager: camera %0d dispatched before its row is ready", cam);

        if (go_event && (go_trig != (ev_kind_q == EV_TRIG) || go_flag != (ev_kind_q == EV_TRIG_EVENTS) ||
                         go_cfg != (ev_kind_q == EV_TRIG_CFG) || go_lost != (ev_kind_q == EV_CAM_LOST) ||
                         (go_det && ev_kind_q != EV_DETECTION)))
            $fatal(1, "track_manager: event kind flags differ from the event copy");

        if (go_res && !res_valid[go_pick])
            $fatal(1, "track_manager: result %0d taken after its slice emptied", go_pick);

        if (defer_take && defer_wptr == defer_rptr)
            $fatal(1, "track_manager: held-back record taken from an empty store");

        if (state == S_IDLE && go_mask && (mx_valid_r[go_pick] || !mask_final[go_pick]))
            $fatal(1, "track_manager: mask of camera %0d picked while its offer is up or not final", go_pick);

        if (mx_offer != mx_valid_r)
            $fatal(1, "track_manager: offer copy for the mask crossings differs from mx_valid_r");

        if (((mx_taken | mx_taken_q) & mx_ready) != 4'd0)
            $fatal(1, "track_manager: mask crossing ready in the cycle after it accepted");
    end
`endif

    // Frame closes are not needed: the event stream carries every loss and
    // every grid row, and the arbiter ends tracks of short frames itself.
    wire unused_close = &{1'b0, close_valid, close_camera, close_frame, close_flags};

endmodule
