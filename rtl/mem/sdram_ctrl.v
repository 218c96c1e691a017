// ============================================================================
// sdram_ctrl.v
// SDR SDRAM command scheduler for one channel
// ============================================================================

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
    output wire                 acc_ready,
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
    reg                  nxt_act;
    reg  [3:0]           nxt_rcd;
    reg  [3:0]           nxt_ras;

    reg  [4:0]           bank_wait [0:3];
    reg  [3:0]           rrd_wait;
    reg  [3:0]           turn_wait;

    // counter-at-zero flags, registered to keep the decision shallow
    reg  [3:0]           bank_ok;
    reg                  rrd_ok;
    reg                  turn_ok;
    reg                  cur_last;

    reg  [11:0]          refresh_timer;
    reg  [2:0]           refresh_owed;

    // init_done is set in the cycle in which the phase becomes RUN and is a
    // register, so it stands in for the phase compare on the short paths
    assign acc_ready = ~nxt_valid & init_done;

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    wire run        = init_done;
    wire cur_open   = cur_valid & cur_act;
    wire nxt_open   = nxt_valid & nxt_act;
    wire banks_idle = &bank_ok;
    wire owed       = (refresh_owed != 3'd0);
    wire same_bank  = (nxt_bank == cur_bank);

    wire refresh_go = owed & ~cur_open & ~nxt_open & banks_idle;

    // a refresh in waiting stops new rows unless a later access is already open
    wire cur_act_go = cur_valid & ~cur_act & bank_ok[cur_bank] & rrd_ok &
                      (~owed | nxt_open) & ~(nxt_open & same_bank);

    wire nxt_act_go = nxt_valid & ~nxt_act & bank_ok[nxt_bank] & rrd_ok & ~owed &
                      ~(cur_valid & same_bank);

    // auto-precharge may not start before tRAS has run
    wire ras_ok = cur_write ? (cur_ras <= T_WR) : (cur_ras <= 4'd1);

    wire column_go = cur_open & (cur_rcd == 4'd0) & (~cur_write | turn_ok) &
                     (~cur_last | ras_ok);

    // The priority is refresh, ACTIVE of the current access, ACTIVE of the
    // next access, column command. Only the two ACTIVE candidates and the
    // column can meet: a column needs the current row open, which excludes
    // its ACTIVE and a refresh, and a refresh needs a refresh owed and no row
    // open, which excludes both ACTIVE candidates. The selects below are
    // written without the excluded terms to keep them shallow.
    wire do_refresh = run & refresh_go;
    wire do_cur_act = run & cur_act_go;
    wire do_nxt_act = run & nxt_act_go & ~cur_act_go;
    wire do_column  = run & column_go & ~nxt_act_go;
    wire do_act     = run & (cur_act_go | nxt_act_go);

    wire cur_done   = do_column & cur_last;
    wire load_empty = nxt_valid & ~cur_valid;
    wire move       = load_empty | (nxt_valid & cur_done);

    // ------------------------------------------------------------------------
    // Command stage 1
    // ------------------------------------------------------------------------

    reg  [2:0]           c1_cmd;
    reg  [11:0]          c1_a;
    reg  [1:0]           c1_ba;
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

    // address of the command taken, in the same priority; a NOP keeps the
    // last address
    wire [11:0] column_a   = {1'b0, cur_last, 2'b00, cur_column};
    wire        c1_load    = ~run | refresh_go | cur_act_go | nxt_act_go | do_column;
    wire [11:0] c1_a_next  = ~run       ? init_a  :
                             cur_act_go ? cur_row :
                             nxt_act_go ? nxt_row :
                             refresh_go ? 12'd0   : column_a;
    wire [1:0]  c1_ba_next = (~run | refresh_go)       ? 2'd0     :
                             (nxt_act_go & ~cur_act_go) ? nxt_bank : cur_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_cmd     <= CMD_NOP;
            c1_a       <= 12'd0;
            c1_ba      <= 2'd0;
            c1_read    <= 1'b0;
            c1_last    <= 1'b0;
            wd_request <= 1'b0;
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
            else if (do_column)
                c1_cmd <= cur_write ? CMD_WRITE : CMD_READ;
            else
                c1_cmd <= CMD_NOP;
            if (c1_load) begin
                c1_a  <= c1_a_next;
                c1_ba <= c1_ba_next;
            end
        end
    end

    // tags and index, used only with c1_read and wd_request
    always @(posedge clk) begin
        c1_tag   <= cur_tag;
        wd_index <= cur_index;
        wd_tag   <= cur_tag;
    end

    // ------------------------------------------------------------------------
    // Initialization sequence
    // ------------------------------------------------------------------------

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
                if (phase == INIT_LAST)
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
        end else if (phase == RUN) begin
            refresh_timer <= refresh_tick ? REFRESH_INTERVAL - 1 : refresh_timer - 12'd1;
            if (refresh_tick & ~do_refresh & (refresh_owed != 3'd7))
                refresh_owed <= refresh_owed + 3'd1;
            else if (~refresh_tick & do_refresh)
                refresh_owed <= refresh_owed - 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Bank timers
    // ------------------------------------------------------------------------

    // after an auto-precharge the bank may open again once tWR (writes) and
    // tRP have run, and never before tRC from its own ACTIVE
    wire [4:0] precharge_wait = cur_write ? (T_WR + T_RP - 1) : T_RP;

    reg [4:0] bank_next [0:3];
    reg [3:0] rrd_next;
    reg [3:0] turn_next;

    always @(*) begin : bank_timers
        integer b;
        for (b = 0; b < 4; b = b + 1) begin
            if (do_refresh | ((phase != RUN) & (init_cmd == CMD_REFRESH)))
                bank_next[b] = T_RFC - 1;
            else if ((do_cur_act & (cur_bank == b[1:0])) | (do_nxt_act & (nxt_bank == b[1:0])))
                bank_next[b] = T_RC - 1;
            else if (cur_done & (cur_bank == b[1:0]))
                bank_next[b] = (bank_wait[b] > precharge_wait + 5'd1) ? bank_wait[b] - 5'd1 : precharge_wait;
            else if (bank_wait[b] != 5'd0)
                bank_next[b] = bank_wait[b] - 5'd1;
            else
                bank_next[b] = 5'd0;
        end

        if (do_cur_act | do_nxt_act)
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

    // at-zero flags of the next cycle, taken from the decision directly
    localparam [0:0] RFC_ZERO = (T_RFC <= 1);
    localparam [0:0] RC_ZERO  = (T_RC <= 1);
    localparam [0:0] RRD_ZERO = (T_RRD <= 1);
    localparam [0:0] PW_ZERO_WRITE = (T_WR + T_RP <= 1);
    localparam [0:0] PW_ZERO_READ  = (T_RP <= 0);

    wire refresh_any = do_refresh | ((phase != RUN) & (init_cmd == CMD_REFRESH));

    reg [3:0] bank_ok_next;
    always @(*) begin : bank_ready
        integer b;
        for (b = 0; b < 4; b = b + 1) begin
            if (refresh_any)
                bank_ok_next[b] = RFC_ZERO;
            else if ((do_cur_act & (cur_bank == b[1:0])) | (do_nxt_act & (nxt_bank == b[1:0])))
                bank_ok_next[b] = RC_ZERO;
            else if (cur_done & (cur_bank == b[1:0]))
                bank_ok_next[b] = (bank_wait[b] <= precharge_wait + 5'd1) &
                                  (cur_write ? PW_ZERO_WRITE : PW_ZERO_READ);
            else
                bank_ok_next[b] = (bank_wait[b] <= 5'd1);
        end
    end

    always @(posedge clk or negedge rst_n) begin : bank_registers
        integer b;
        if (!rst_n) begin
            for (b = 0; b < 4; b = b + 1)
                bank_wait[b] <= 5'd0;
            bank_ok   <= 4'hf;
            rrd_wait  <= 4'd0;
            rrd_ok    <= 1'b1;
            turn_wait <= 4'd0;
            turn_ok   <= 1'b1;
        end else begin
            for (b = 0; b < 4; b = b + 1)
                bank_wait[b] <= bank_next[b];
            bank_ok   <= bank_ok_next;
            rrd_wait  <= rrd_next;
            rrd_ok    <= do_act ? RRD_ZERO : (rrd_wait <= 4'd1);
            turn_wait <= turn_next;
            turn_ok   <= (do_column & ~cur_write) ? 1'b0 : (turn_wait <= 4'd1);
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
    wire [3:0] nxt_ras_now = do_nxt_act ? T_RAS - 1 : ras_step_nxt;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_valid     <= 1'b0;
            cur_last      <= 1'b0;
            cur_act       <= 1'b0;
            cur_rcd       <= 4'd0;
            cur_ras       <= 4'd0;
            nxt_valid     <= 1'b0;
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
                cur_act <= nxt_act_now;
                cur_rcd <= nxt_rcd_now;
                cur_ras <= nxt_ras_now;
            end else if (do_cur_act) begin
                cur_act <= 1'b1;
                cur_rcd <= T_RCD - 1;
                cur_ras <= T_RAS - 1;
            end else begin
                cur_rcd <= rcd_step_cur;
                cur_ras <= ras_step_cur;
            end

            // next access
            if (acc_valid & acc_ready) begin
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

    // Access fields carry no reset. They are read only while cur_valid or
    // nxt_valid is set, and both are loaded with the fields.
    always @(posedge clk) begin
        // current access; a column step and a load share one enable,
        // and the load is chosen by registers alone
        if (move) begin
            cur_write <= nxt_write;
            cur_bank  <= nxt_bank;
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

        if (acc_valid & acc_ready) begin
            nxt_write  <= acc_write;
            nxt_bank   <= acc_bank;
            nxt_row    <= acc_row;
            nxt_column <= acc_column;
            nxt_count  <= (acc_count == 8'd0) ? 8'd1 : acc_count;
            nxt_single <= (acc_count <= 8'd1);
            nxt_tag    <= acc_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Command stage 2 and I/O cell drive
    // ------------------------------------------------------------------------

    reg  [2:0]  c2_cmd;
    reg  [11:0] c2_a;
    reg  [1:0]  c2_ba;
    reg         c2_oe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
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
            c2_a      <= c1_a;
            c2_ba     <= c1_ba;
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
