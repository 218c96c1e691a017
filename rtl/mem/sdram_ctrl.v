// ============================================================================
// sdram_ctrl.v
// SDR SDRAM command scheduler for one channel
// ============================================================================

// Kept as a module of its own through synthesis, as mem_arbiter is.
(* keep_hierarchy *)
module sdram_ctrl #(
    parameter CL               = 3,
    parameter T_RCD            = 3,
    parameter T_RP             = 3,
    parameter T_RAS            = 6,
    parameter T_RC             = 8,
    parameter T_RRD            = 2,
    parameter T_WR             = 2,
    parameter T_MRD            = 2,
    parameter T_RFC            = 8,
    parameter REFRESH_INTERVAL = 1560,
    parameter INIT_CYCLES      = 12500,
    parameter READ_LATENCY     = CL + 2,
    parameter TAG_WIDTH        = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // access requests
    input  wire                 acc_valid,
    output reg                  acc_ready,
    input  wire                 acc_write,
    input  wire [1:0]           acc_bank,
    input  wire [11:0]          acc_row,
    input  wire [7:0]           acc_column,
    input  wire [7:0]           acc_count,
    input  wire [TAG_WIDTH-1:0] acc_tag,

    // write data, wd_data two cycles after wd_request
    output reg                  wd_request,
    output reg  [7:0]           wd_index,
    output reg  [TAG_WIDTH-1:0] wd_tag,
    output reg                  wd_last,
    input  wire [31:0]          wd_data,

    // read data
    output reg                  rd_valid,
    output reg                  rd_last,
    output reg  [TAG_WIDTH-1:0] rd_tag,
    output reg  [31:0]          rd_data,

    output reg                  init_done,

    // I/O cell side
    output reg                  io_cke,
    output reg                  io_ras_n,
    output reg                  io_cas_n,
    output reg                  io_we_n,
    output reg  [11:0]          io_a,
    output reg  [1:0]           io_ba,
    output reg                  io_dqm,
    output reg  [31:0]          io_dq_out,
    output reg                  io_dq_oe,
    input  wire [31:0]          io_dq_in
);

    // ------------------------------------------------------------------------
    // Commands {RAS_N, CAS_N, WE_N}
    // ------------------------------------------------------------------------

    localparam [2:0] CMD_NOP       = 3'b111;
    localparam [2:0] CMD_ACTIVE    = 3'b011;
    localparam [2:0] CMD_READ      = 3'b101;
    localparam [2:0] CMD_WRITE     = 3'b100;
    localparam [2:0] CMD_PRECHARGE = 3'b010;
    localparam [2:0] CMD_REFRESH   = 3'b001;
    localparam [2:0] CMD_MODE      = 3'b000;

    localparam [2:0] CL_CODE = CL;

    // burst length 1, sequential, CAS latency CL, burst writes as programmed
    localparam [11:0] MODE_WORD = {5'b00000, CL_CODE, 1'b0, 3'b000};

    localparam [2:0] INIT_WAIT  = 3'd0;
    localparam [2:0] INIT_PRE   = 3'd1;
    localparam [2:0] INIT_REF_A = 3'd2;
    localparam [2:0] INIT_REF_B = 3'd3;
    localparam [2:0] INIT_MODE  = 3'd4;
    localparam [2:0] INIT_LAST  = 3'd5;
    localparam [2:0] RUN        = 3'd6;

    localparam PIPE = READ_LATENCY + 2;

    localparam [13:0] INIT_LOAD = INIT_CYCLES;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg  [2:0]           phase;
    reg  [13:0]          init_count;

    reg                  cur_valid;
    reg                  cur_write;
    reg  [1:0]           cur_bank;
    reg  [11:0]          cur_row;
    reg  [7:0]           cur_column;
    reg  [7:0]           cur_remaining;
    reg  [7:0]           cur_index;
    reg  [TAG_WIDTH-1:0] cur_tag;
    reg  [3:0]           cur_hot;
    reg                  cur_act;
    reg  [3:0]           cur_rcd;
    reg  [3:0]           cur_ras;

    reg                  nxt_valid;
    reg                  nxt_write;
    reg  [1:0]           nxt_bank;
    reg  [11:0]          nxt_row;
    reg  [7:0]           nxt_column;
    reg  [7:0]           nxt_count;
    reg                  nxt_single;
    reg  [TAG_WIDTH-1:0] nxt_tag;
    reg  [3:0]           nxt_hot;
    reg                  nxt_act;
    reg  [3:0]           nxt_rcd;
    reg  [3:0]           nxt_ras;

    reg  [4:0]           bank_wait [0:3];
    reg  [3:0]           rrd_wait;
    reg  [3:0]           turn_wait;

    // Counter flags and bank selections, registered to keep the decision
    // shallow. Each is formed from the next state and equals its live form
    // wherever the decision reads it (checked below in simulation).
    reg  [3:0]           bank_ok;
    reg  [3:0]           bank_soon;
    reg                  cur_bank_ok;
    reg                  nxt_bank_ok;
    reg                  same_bank;
    reg                  rrd_ok;
    reg                  turn_ok;
    reg                  cur_last;
    reg                  cur_last_go;
    reg                  cur_rcd_ok;
    reg                  cur_ras_ok;
    reg                  owed;

    reg  [11:0]          refresh_timer;
    reg  [2:0]           refresh_owed;

    // init_done is set in the cycle in which the phase becomes RUN and is a
    // register, so it stands in for the phase compare on the short paths.
    // acc_ready equals ~nxt_valid & init_done and is kept as a register of
    // its own, because the arbiter's grant starts from it (checked below in
    // simulation).

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    wire run        = init_done;
    wire cur_open   = cur_valid & cur_act;
    wire nxt_open   = nxt_valid & nxt_act;
    wire banks_idle = &bank_ok;

    wire refresh_go = owed & ~cur_open & ~nxt_open & banks_idle;

    // a refresh in waiting stops new rows unless a later access is already open
    wire cur_act_go = cur_valid & ~cur_act & cur_bank_ok & rrd_ok &
                      (~owed | nxt_open) & ~(nxt_open & same_bank);

    wire nxt_act_go = nxt_valid & ~nxt_act & nxt_bank_ok & rrd_ok & ~owed &
                      ~(cur_valid & same_bank);

    // auto-precharge may not start before tRAS has run
    wire column_go = cur_open & cur_rcd_ok & (~cur_write | turn_ok) &
                     (~cur_last_go | cur_ras_ok);

    // The priority is refresh, ACTIVE of the current access, ACTIVE of the
    // next access, column command. Only the two ACTIVE candidates and the
    // column can meet: a column needs the current row open, which excludes
    // its ACTIVE and a refresh, and a refresh needs a refresh owed and no row
    // open, which excludes both ACTIVE candidates. The selects below are
    // written without the excluded terms to keep them shallow. No access is
    // taken and no refresh is owed before init_done, so the go terms are
    // already zero then and carry no run term.
    wire do_refresh = refresh_go;
    wire do_cur_act = cur_act_go;
    wire do_nxt_act = nxt_act_go & ~cur_act_go;
    wire do_column  = column_go & ~nxt_act_go;
    wire do_act     = cur_act_go | nxt_act_go;

    wire cur_done   = do_column & cur_last_go;
    wire load_empty = nxt_valid & ~cur_valid;
    wire move       = load_empty | (nxt_valid & cur_done);
    wire accept     = acc_valid & acc_ready;

    // ------------------------------------------------------------------------
    // Command stage 1
    // ------------------------------------------------------------------------

    reg  [2:0]           c1_cmd;
    reg                  c1_pick_load;
    reg                  c1_pick_next;
    reg                  c1_pick_zero;
    reg                  c1_zero_bank;
    reg  [11:0]          c1_cur_a;
    reg  [11:0]          c1_nxt_row;
    reg  [1:0]           c1_cur_bank;
    reg  [1:0]           c1_nxt_bank;
    reg                  c1_read;
    reg                  c1_last;
    reg  [TAG_WIDTH-1:0] c1_tag;

    reg  [2:0]           init_cmd;
    reg  [11:0]          init_a;

    always @(*) begin
        init_cmd = CMD_NOP;
        init_a   = 12'd0;
        if (init_count == 14'd0) begin
            case (phase)
                INIT_PRE: begin
                    init_cmd = CMD_PRECHARGE;
                    init_a   = 12'h400;
                end
                INIT_REF_A, INIT_REF_B:
                    init_cmd = CMD_REFRESH;
                INIT_MODE: begin
                    init_cmd = CMD_MODE;
                    init_a   = MODE_WORD;
                end
                default: ;
            endcase
        end
    end

    // Address of the command taken, in the same priority. A NOP keeps the
    // last address. The current access gives its row before the ACTIVE and
    // its column after it, so only the next access's ACTIVE and a refresh
    // are chosen by the decision. The candidates and the choice are
    // registered, and the address is formed in front of stage 2 to keep the
    // decision off the twelve address bits.
    wire [11:0] column_a  = {1'b0, cur_last, 2'b00, cur_column};
    wire [11:0] cur_a     = ~run ? init_a : cur_act ? column_a : cur_row;
    wire        c1_load   = ~run | refresh_go | cur_act_go | nxt_act_go | column_go;

    wire [11:0] c1_a  = c1_pick_next ? c1_nxt_row  :
                        c1_pick_zero ? 12'd0       : c1_cur_a;
    wire [1:0]  c1_ba = c1_zero_bank ? 2'd0        :
                        c1_pick_next ? c1_nxt_bank : c1_cur_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_cmd       <= CMD_NOP;
            c1_pick_load <= 1'b0;
            c1_pick_next <= 1'b0;
            c1_pick_zero <= 1'b0;
            c1_zero_bank <= 1'b0;
            c1_read      <= 1'b0;
            c1_last      <= 1'b0;
            wd_request   <= 1'b0;
        end else begin
            c1_read    <= do_column & ~cur_write;
            c1_last    <= cur_last;
            wd_request <= do_column & cur_write;
            if (!run)
                c1_cmd <= init_cmd;
            else if (refresh_go)
                c1_cmd <= CMD_REFRESH;
            else if (cur_act_go | nxt_act_go)
                c1_cmd <= CMD_ACTIVE;
            else if (column_go)
                c1_cmd <= cur_write ? CMD_WRITE : CMD_READ;
            else
                c1_cmd <= CMD_NOP;
            c1_pick_load <= c1_load;
            c1_pick_next <= nxt_act_go & ~cur_act_go;
            c1_pick_zero <= refresh_go;
            c1_zero_bank <= ~run | refresh_go;
        end
    end

    // address candidates, used only with c1_pick_load; tags and index, used
    // only with c1_read and wd_request
    always @(posedge clk) begin
        c1_cur_a    <= cur_a;
        c1_nxt_row  <= nxt_row;
        c1_cur_bank <= cur_bank;
        c1_nxt_bank <= nxt_bank;
        c1_tag      <= cur_tag;
        wd_index    <= cur_index;
        wd_tag      <= cur_tag;
        wd_last     <= cur_last;
    end

    // ------------------------------------------------------------------------
    // Initialization sequence
    // ------------------------------------------------------------------------

    wire init_last = (phase == INIT_LAST) & (init_count == 14'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= INIT_WAIT;
            init_count <= INIT_LOAD;
            init_done  <= 1'b0;
        end else if (phase != RUN) begin
            if (init_count != 14'd0) begin
                init_count <= init_count - 14'd1;
            end else begin
                phase <= phase + 3'd1;
                case (phase)
                    INIT_WAIT:  init_count <= 14'd0;
                    INIT_PRE:   init_count <= T_RP - 1;
                    INIT_REF_A: init_count <= T_RFC - 1;
                    INIT_REF_B: init_count <= T_RFC - 1;
                    INIT_MODE:  init_count <= T_MRD - 1;
                    default:    init_count <= 14'd0;
                endcase
                if (init_last)
                    init_done <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Refresh timer
    // ------------------------------------------------------------------------

    wire refresh_tick = (refresh_timer == 12'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refresh_timer <= REFRESH_INTERVAL - 1;
            refresh_owed  <= 3'd0;
            owed          <= 1'b0;
        end else if (phase == RUN) begin
            refresh_timer <= refresh_tick ? REFRESH_INTERVAL - 1 : refresh_timer - 12'd1;
            if (refresh_tick & ~do_refresh & (refresh_owed != 3'd7))
                refresh_owed <= refresh_owed + 3'd1;
            else if (~refresh_tick & do_refresh)
                refresh_owed <= refresh_owed - 3'd1;
            if (refresh_tick & ~do_refresh)
                owed <= 1'b1;
            else if (~refresh_tick & do_refresh)
                owed <= (refresh_owed > 3'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Bank timers
    // ------------------------------------------------------------------------

    // After an auto-precharge a bank may open again once tWR (writes) and tRP
    // have run. The row is held open until tRC minus tRP has passed as well
    // as tRAS, so tRC has always run out by then and the precharge wait can
    // be loaded without a compare against the running tRC count.
    localparam RAS_HOLD = (T_RAS > T_RC - T_RP) ? T_RAS : T_RC - T_RP;

    wire [4:0] precharge_wait = cur_write ? (T_WR + T_RP - 1) : T_RP;

    localparam [0:0] RFC_ZERO      = (T_RFC <= 1);
    localparam [0:0] RC_ZERO       = (T_RC <= 1);
    localparam [0:0] RRD_ZERO      = (T_RRD <= 1);
    localparam [0:0] PW_ZERO_WRITE = (T_WR + T_RP <= 1);
    localparam [0:0] PW_ZERO_READ  = (T_RP <= 0);
    localparam [0:0] RFC_SOON      = (T_RFC <= 2);
    localparam [0:0] RC_SOON       = (T_RC <= 2);
    localparam [0:0] PW_SOON_WRITE = (T_WR + T_RP <= 2);
    localparam [0:0] PW_SOON_READ  = (T_RP <= 1);

    wire pw_zero = cur_write ? PW_ZERO_WRITE : PW_ZERO_READ;
    wire pw_soon = cur_write ? PW_SOON_WRITE : PW_SOON_READ;

    wire refresh_any = do_refresh | ((phase != RUN) & (init_cmd == CMD_REFRESH));

    // one load term per bank, at most one kind of load in a cycle
    reg [3:0] load_act;
    reg [3:0] load_pre;
    reg [4:0] bank_next [0:3];
    reg [3:0] bank_ok_next;
    reg [3:0] bank_soon_next;

    always @(*) begin : bank_timers
        integer b;
        for (b = 0; b < 4; b = b + 1) begin
            load_act[b] = (cur_act_go & cur_hot[b]) | (nxt_act_go & ~cur_act_go & nxt_hot[b]);
            load_pre[b] = cur_done & cur_hot[b];

            if (refresh_any) begin
                bank_next[b]      = T_RFC - 1;
                bank_ok_next[b]   = RFC_ZERO;
                bank_soon_next[b] = RFC_SOON;
            end else if (load_act[b]) begin
                bank_next[b]      = T_RC - 1;
                bank_ok_next[b]   = RC_ZERO;
                bank_soon_next[b] = RC_SOON;
            end else if (load_pre[b]) begin
                bank_next[b]      = precharge_wait;
                bank_ok_next[b]   = pw_zero;
                bank_soon_next[b] = pw_soon;
            end else begin
                bank_next[b]      = (bank_wait[b] != 5'd0) ? bank_wait[b] - 5'd1 : 5'd0;
                bank_ok_next[b]   = bank_soon[b];
                bank_soon_next[b] = (bank_wait[b] <= 5'd2);
            end
        end
    end

    // ready flag of each slot's bank in the next cycle
    wire cur_soon = |(bank_soon & cur_hot);
    wire nxt_soon = |(bank_soon & nxt_hot);
    wire acc_soon = bank_soon[acc_bank];
    wire acc_same = (acc_bank == cur_bank);

    // A flag is exact only where the decision reads it. The current bank's
    // flag is read while its access has no row open, the next bank's while
    // it has no row open and the current access is in another bank.
    wire cur_bank_ok_next = refresh_any ? RFC_ZERO :
                            ~move       ? cur_soon :
                            (cur_valid & same_bank) ? pw_zero : nxt_soon;
    wire nxt_bank_ok_next = refresh_any ? RFC_ZERO :
                            ~accept     ? nxt_soon :
                            (cur_done & acc_same) ? pw_zero : acc_soon;

    reg [3:0] rrd_next;
    reg [3:0] turn_next;

    always @(*) begin
        if (do_act)
            rrd_next = T_RRD - 1;
        else if (rrd_wait != 4'd0)
            rrd_next = rrd_wait - 4'd1;
        else
            rrd_next = 4'd0;

        // one idle bus cycle between the last read word and a write
        if (do_column & ~cur_write)
            turn_next = CL + 1;
        else if (turn_wait != 4'd0)
            turn_next = turn_wait - 4'd1;
        else
            turn_next = 4'd0;
    end

    always @(posedge clk or negedge rst_n) begin : bank_registers
        integer b;
        if (!rst_n) begin
            for (b = 0; b < 4; b = b + 1)
                bank_wait[b] <= 5'd0;
            bank_ok     <= 4'hf;
            bank_soon   <= 4'hf;
            cur_bank_ok <= 1'b1;
            nxt_bank_ok <= 1'b1;
            rrd_wait    <= 4'd0;
            rrd_ok      <= 1'b1;
            turn_wait   <= 4'd0;
            turn_ok     <= 1'b1;
        end else begin
            for (b = 0; b < 4; b = b + 1)
                bank_wait[b] <= bank_next[b];
            bank_ok     <= bank_ok_next;
            bank_soon   <= bank_soon_next;
            cur_bank_ok <= cur_bank_ok_next;
            nxt_bank_ok <= nxt_bank_ok_next;
            rrd_wait    <= rrd_next;
            rrd_ok      <= do_act ? RRD_ZERO : (rrd_wait <= 4'd1);
            turn_wait   <= turn_next;
            turn_ok     <= (do_column & ~cur_write) ? 1'b0 : (turn_wait <= 4'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Access slots
    // ------------------------------------------------------------------------

    wire [3:0] rcd_step_cur = (cur_rcd != 4'd0) ? cur_rcd - 4'd1 : 4'd0;
    wire [3:0] ras_step_cur = (cur_ras != 4'd0) ? cur_ras - 4'd1 : 4'd0;
    wire [3:0] rcd_step_nxt = (nxt_rcd != 4'd0) ? nxt_rcd - 4'd1 : 4'd0;
    wire [3:0] ras_step_nxt = (nxt_ras != 4'd0) ? nxt_ras - 4'd1 : 4'd0;

    wire       nxt_act_now = nxt_act | do_nxt_act;
    wire [3:0] nxt_rcd_now = do_nxt_act ? T_RCD - 1 : rcd_step_nxt;
    wire [3:0] nxt_ras_now = do_nxt_act ? RAS_HOLD - 1 : ras_step_nxt;

    // at-zero flags of the stepped counters
    localparam [0:0] RCD_ZERO       = (T_RCD <= 1);
    localparam [0:0] RAS_ZERO_WRITE = (RAS_HOLD - 1 <= T_WR);
    localparam [0:0] RAS_ZERO_READ  = (RAS_HOLD <= 2);

    wire cur_ras_step_ok = cur_write ? (cur_ras <= T_WR + 1) : (cur_ras <= 4'd2);
    wire nxt_ras_step_ok = nxt_write ? (nxt_ras <= T_WR + 1) : (nxt_ras <= 4'd2);
    wire nxt_rcd_ok_now  = do_nxt_act ? RCD_ZERO : (nxt_rcd <= 4'd1);
    wire nxt_ras_ok_now  = do_nxt_act ? (nxt_write ? RAS_ZERO_WRITE : RAS_ZERO_READ) : nxt_ras_step_ok;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_valid     <= 1'b0;
            cur_last      <= 1'b0;
            cur_act       <= 1'b0;
            cur_rcd       <= 4'd0;
            cur_ras       <= 4'd0;
            cur_rcd_ok    <= 1'b1;
            cur_ras_ok    <= 1'b1;
            nxt_valid     <= 1'b0;
            acc_ready     <= 1'b0;
            nxt_act       <= 1'b0;
            nxt_rcd       <= 4'd0;
            nxt_ras       <= 4'd0;
        end else begin
            if (cur_done)
                cur_valid <= nxt_valid;
            else if (load_empty)
                cur_valid <= 1'b1;
            if (do_column | load_empty)
                cur_last <= (cur_last | ~cur_valid) ? nxt_single : (cur_remaining == 8'd2);
            if (move) begin
                cur_act    <= nxt_act_now;
                cur_rcd    <= nxt_rcd_now;
                cur_ras    <= nxt_ras_now;
                cur_rcd_ok <= nxt_rcd_ok_now;
                cur_ras_ok <= nxt_ras_ok_now;
            end else if (do_cur_act) begin
                cur_act    <= 1'b1;
                cur_rcd    <= T_RCD - 1;
                cur_ras    <= RAS_HOLD - 1;
                cur_rcd_ok <= RCD_ZERO;
                cur_ras_ok <= cur_write ? RAS_ZERO_WRITE : RAS_ZERO_READ;
            end else begin
                cur_rcd    <= rcd_step_cur;
                cur_ras    <= ras_step_cur;
                cur_rcd_ok <= (cur_rcd <= 4'd1);
                cur_ras_ok <= cur_ras_step_ok;
            end

            // next access
            acc_ready <= (init_done | init_last) & ~accept & (~nxt_valid | move);
            if (accept) begin
                nxt_valid <= 1'b1;
                nxt_act   <= 1'b0;
                nxt_rcd   <= 4'd0;
                nxt_ras   <= 4'd0;
            end else if (move) begin
                nxt_valid <= 1'b0;
                nxt_act   <= 1'b0;
            end else begin
                nxt_act <= nxt_act_now;
                nxt_rcd <= nxt_rcd_now;
                nxt_ras <= nxt_ras_now;
            end
        end
    end

    // The decision reads its own copy of cur_last. The original also selects
    // the column and count loads and drives the address, and that fan-out
    // pulls it away from the decision. keep stops Yosys from merging the two.
    (* keep *)
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            cur_last_go <= 1'b0;
        else if (do_column | load_empty)
            cur_last_go <= (cur_last | ~cur_valid) ? nxt_single : (cur_remaining == 8'd2);

    // Access fields carry no reset. They are read only while cur_valid or
    // nxt_valid is set, and both are loaded with the fields.
    always @(posedge clk) begin
        // current access; a column step and a load share one enable,
        // and the load is chosen by registers alone
        if (move) begin
            cur_write <= nxt_write;
            cur_bank  <= nxt_bank;
            cur_hot   <= nxt_hot;
            cur_row   <= nxt_row;
            cur_tag   <= nxt_tag;
        end
        if (do_column | load_empty) begin
            if (cur_last | ~cur_valid) begin
                cur_column    <= nxt_column;
                cur_remaining <= nxt_count;
                cur_index     <= 8'd0;
            end else begin
                cur_column    <= cur_column + 8'd1;
                cur_remaining <= cur_remaining - 8'd1;
                cur_index     <= cur_index + 8'd1;
            end
        end

        if (accept) begin
            nxt_write  <= acc_write;
            nxt_bank   <= acc_bank;
            nxt_hot    <= 4'b0001 << acc_bank;
            nxt_row    <= acc_row;
            nxt_column <= acc_column;
            nxt_count  <= (acc_count == 8'd0) ? 8'd1 : acc_count;
            nxt_single <= (acc_count <= 8'd1);
            nxt_tag    <= acc_tag;
        end

        // slots in one bank; a move leaves the next slot empty
        if (accept)
            same_bank <= acc_same;
        else if (move)
            same_bank <= 1'b1;
    end

`ifndef SYNTHESIS
    // Registered flags against their live forms. The check is armed only
    // after a reset has been seen, because the registers may start with
    // random values in simulation.
    reg check_armed;
    reg reset_seen;

    initial begin
        check_armed = 1'b0;
        reset_seen  = 1'b0;
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            check_armed <= 1'b0;
            reset_seen  <= 1'b1;
        end else begin
            check_armed <= reset_seen;
        end

    always @(posedge clk) begin : flag_check
        integer b;
        if (check_armed) begin
            for (b = 0; b < 4; b = b + 1)
                if (bank_ok[b] !== (bank_wait[b] == 5'd0) || bank_soon[b] !== (bank_wait[b] <= 5'd1)) begin
                    $display("%m: ERROR bank %0d ready flags differ from its timer", b);
                    $stop;
                end
            if (owed !== (refresh_owed != 3'd0) ||
                (~run & (cur_valid | nxt_valid | owed))) begin
                $display("%m: ERROR refresh or access before init_done");
                $stop;
            end
            if (cur_last_go !== cur_last) begin
                $display("%m: ERROR decision copy of cur_last differs from cur_last");
                $stop;
            end
            if (acc_ready !== (~nxt_valid & init_done)) begin
                $display("%m: ERROR access ready register differs from the next slot");
                $stop;
            end
            if (cur_valid & nxt_valid & (same_bank !== (cur_bank == nxt_bank))) begin
                $display("%m: ERROR same_bank differs from the slot banks");
                $stop;
            end
            if ((cur_valid & (cur_hot !== (4'b0001 << cur_bank))) ||
                (nxt_valid & (nxt_hot !== (4'b0001 << nxt_bank)))) begin
                $display("%m: ERROR one-hot bank differs from the slot bank");
                $stop;
            end
            if (cur_valid & ~cur_act & (cur_bank_ok !== bank_ok[cur_bank])) begin
                $display("%m: ERROR current bank ready flag is stale");
                $stop;
            end
            if (nxt_valid & ~nxt_act & ~(cur_valid & same_bank) &
                (nxt_bank_ok !== bank_ok[nxt_bank])) begin
                $display("%m: ERROR next bank ready flag is stale");
                $stop;
            end
            if (cur_open & ((cur_rcd_ok !== (cur_rcd == 4'd0)) ||
                            (cur_ras_ok !== (cur_write ? (cur_ras <= T_WR) : (cur_ras <= 4'd1))))) begin
                $display("%m: ERROR current tRCD or tRAS flag is stale");
                $stop;
            end
            if (cur_done & (bank_wait[cur_bank] > precharge_wait + 5'd1)) begin
                $display("%m: ERROR precharge before tRC minus tRP");
                $stop;
            end
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Command stage 2 and I/O cell drive
    // ------------------------------------------------------------------------

    reg  [2:0]  c2_cmd;
    reg  [11:0] c2_a;
    reg  [1:0]  c2_ba;
    reg         c2_oe;

    // Stage 2 and the pad registers take the reset through a stage of their
    // own. From the channel's reset branch, which the placer had put near the
    // centre of the device, the route to them took 5.3 ns. They leave reset
    // one cycle after the rest of the controller, while stage 1 still holds
    // NOP in the power-up wait.
    wire io_rst_n;

    reset_stage u_io_reset (.clk(clk), .rst_in_n(rst_n), .rst_out_n(io_rst_n));

    always @(posedge clk or negedge io_rst_n) begin
        if (!io_rst_n) begin
            c2_cmd    <= CMD_NOP;
            c2_a      <= 12'd0;
            c2_ba     <= 2'd0;
            c2_oe     <= 1'b0;
            io_cke    <= 1'b1;
            io_ras_n  <= 1'b1;
            io_cas_n  <= 1'b1;
            io_we_n   <= 1'b1;
            io_a      <= 12'd0;
            io_ba     <= 2'd0;
            io_dqm    <= 1'b1;
            io_dq_oe  <= 1'b0;
        end else begin
            c2_cmd    <= c1_cmd;
            if (c1_pick_load) begin
                c2_a  <= c1_a;
                c2_ba <= c1_ba;
            end
            c2_oe     <= (c1_cmd == CMD_WRITE);
            io_cke    <= 1'b1;
            {io_ras_n, io_cas_n, io_we_n} <= c2_cmd;
            io_a      <= c2_a;
            io_ba     <= c2_ba;
            io_dqm    <= ~init_done;
            io_dq_oe  <= c2_oe;
        end
    end

    // driven onto the pins only with io_dq_oe
    always @(posedge clk)
        io_dq_out <= wd_data;

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    // A READ decided in cycle t is in the io_* command register in cycle
    // t + 3 and its word leaves the pad input register READ_LATENCY cycles
    // later, so the latency includes the pad output register.
    reg [PIPE-1:0]  pipe_valid;
    reg [PIPE-1:0]  pipe_last;
    reg [TAG_WIDTH-1:0] pipe_tag [0:PIPE-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= {PIPE{1'b0}};
            rd_valid   <= 1'b0;
        end else begin
            pipe_valid <= {pipe_valid[PIPE-2:0], c1_read};
            rd_valid   <= pipe_valid[PIPE-1];
        end
    end

    // read fields, qualified by pipe_valid and rd_valid
    always @(posedge clk) begin : read_fields
        integer k;
        pipe_last   <= {pipe_last[PIPE-2:0], c1_last};
        pipe_tag[0] <= c1_tag;
        for (k = 1; k < PIPE; k = k + 1)
            pipe_tag[k] <= pipe_tag[k-1];
        rd_last <= pipe_last[PIPE-1];
        rd_tag  <= pipe_tag[PIPE-1];
        rd_data <= io_dq_in;
    end

endmodule
