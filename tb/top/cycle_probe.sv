// ============================================================================
// cycle_probe.sv
// Cycle accounting of lanes and patch reads
// ============================================================================

// Every core cycle of a lane and of a patch read is put into exactly one
// class, sampled on the falling core edge like the engine log. Lines go to
// cycles.log only with +cycle_probe, so other runs keep their speed.
// tools/cycle_breakdown.py reads the log.

`timescale 1ns/1ps

module cycle_probe;

    integer log = 0;
    reg     enabled = 1'b0;
    reg [8*256:1] directory;
    reg [8*256:1] path;

    initial begin
        if ($test$plusargs("cycle_probe")) begin
            if (!$value$plusargs("tb_dir=%s", directory))
                directory = ".";
            $sformat(path, "%0s/cycles.log", directory);
            log = $fopen(path, "w");
            if (log == 0) begin
                $display("cycle_probe: cannot open %0s", path);
                $fatal(1, "cycle_probe: no log");
            end
            $fwrite(log, "cycle_probe 1 period_ns 8\n");
            enabled = 1'b1;
        end
    end

    final begin
        if (enabled) begin
            $fwrite(log, "end %0.1f\n", $realtime);
            $fclose(log);
        end
    end

    wire clk    = tb_top.clk_core;
    wire active = enabled & (tb_top.rst_core_n === 1'b1);

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

`define LANE_PROBE(E, L) \
    cycle_probe_lane #(.ENGINE(E), .LANE(L)) lane_``E``_``L ( \
        .clk          (clk), \
        .active       (active), \
        .state        (tb_top.dut.g_engine[E].u_engine.lane``L.state), \
        .level        (tb_top.dut.g_engine[E].u_engine.lane``L.level), \
        .iteration    (tb_top.dut.g_engine[E].u_engine.lane``L.iteration), \
        .issuing      (tb_top.dut.g_engine[E].u_engine.lane``L.issuing), \
        .search_ready (tb_top.dut.g_engine[E].u_engine.lane``L.search_ready), \
        .pass_start   (tb_top.dut.g_engine[E].u_engine.lane``L.pass_start), \
        .res_valid    (tb_top.dut.g_engine[E].u_engine.lane``L.res_valid), \
        .res_frame    (tb_top.dut.g_engine[E].u_engine.lane``L.res_frame), \
        .res_cell     (tb_top.dut.g_engine[E].u_engine.lane``L.res_cell), \
        .res_status   (tb_top.dut.g_engine[E].u_engine.lane``L.res_status));

    `LANE_PROBE(0, 0)
    `LANE_PROBE(0, 1)
    `LANE_PROBE(1, 0)
    `LANE_PROBE(1, 1)
    `LANE_PROBE(2, 0)
    `LANE_PROBE(2, 1)
    `LANE_PROBE(3, 0)
    `LANE_PROBE(3, 1)

    // ------------------------------------------------------------------------
    // Patch read ports
    // ------------------------------------------------------------------------

    // port 4e + 2l + k of engine e, lane l, k = 0 prefetch, 1 refine
`define PORT_PROBE(P, E, L, FETCH, CHANNEL) \
    cycle_probe_port #(.PORT(P)) port_``P ( \
        .clk          (clk), \
        .active       (active), \
        .lane_valid   (tb_top.dut.lk_rq_valid[P]), \
        .lane_template(tb_top.dut.lk_rq_template[P]), \
        .lane_frame   (tb_top.dut.lk_rq_frame[16*(P) +: 16]), \
        .lane_level   (tb_top.dut.lk_rq_level[2*(P) +: 2]), \
        .lane_row     (tb_top.dut.lk_rq_row[9*(P) +: 9]), \
        .lane_rs_valid(tb_top.dut.lk_rs_valid[P]), \
        .lane_rs_last (tb_top.dut.lk_rs_last[P]), \
        .fetch_busy   (tb_top.dut.g_engine[E].u_engine.lane``L.FETCH.active), \
        .arb_valid    (tb_top.dut.rq_valid[P]), \
        .port_state   (tb_top.dut.u_channel_``CHANNEL.arbiter.port_state[(P) % 8]), \
        .port_epoch   (tb_top.dut.u_channel_``CHANNEL.arbiter.port_epoch[(P) % 8]), \
        .port_ready   (tb_top.dut.u_channel_``CHANNEL.arbiter.port_ready[(P) % 8]), \
        .port_fail    (tb_top.dut.u_channel_``CHANNEL.arbiter.port_fail[(P) % 8]), \
        .port_event   (tb_top.dut.u_channel_``CHANNEL.arbiter.port_event[(P) % 8]), \
        .grant_pick   (tb_top.dut.u_channel_``CHANNEL.arbiter.grant_pick[(P) % 8]), \
        .grant_port   (tb_top.dut.u_channel_``CHANNEL.arbiter.grant_port), \
        .s3_valid     (tb_top.dut.u_channel_``CHANNEL.arbiter.s3_valid), \
        .s3_port      (tb_top.dut.u_channel_``CHANNEL.arbiter.s3_port), \
        .s3_epoch     (tb_top.dut.u_channel_``CHANNEL.arbiter.s3_epoch), \
        .check_read   (tb_top.dut.u_channel_``CHANNEL.arbiter.check_read), \
        .check_error  (tb_top.dut.u_channel_``CHANNEL.arbiter.check_error), \
        .check_fresh  (tb_top.dut.u_channel_``CHANNEL.arbiter.check_fresh), \
        .read_go      (tb_top.dut.u_channel_``CHANNEL.arbiter.read_go), \
        .write_ready  (tb_top.dut.u_channel_``CHANNEL.arbiter.write_ready), \
        .access_free  (tb_top.dut.u_channel_``CHANNEL.arbiter.access_free), \
        .acc_valid    (tb_top.dut.u_channel_``CHANNEL.controller.acc_valid), \
        .acc_ready    (tb_top.dut.u_channel_``CHANNEL.controller.acc_ready), \
        .acc_write    (tb_top.dut.u_channel_``CHANNEL.controller.acc_write), \
        .acc_tag      (tb_top.dut.u_channel_``CHANNEL.controller.acc_tag), \
        .cur_valid    (tb_top.dut.u_channel_``CHANNEL.controller.cur_valid), \
        .cur_write    (tb_top.dut.u_channel_``CHANNEL.controller.cur_write), \
        .cur_act      (tb_top.dut.u_channel_``CHANNEL.controller.cur_act), \
        .cur_tag      (tb_top.dut.u_channel_``CHANNEL.controller.cur_tag), \
        .nxt_valid    (tb_top.dut.u_channel_``CHANNEL.controller.nxt_valid), \
        .nxt_write    (tb_top.dut.u_channel_``CHANNEL.controller.nxt_write), \
        .nxt_act      (tb_top.dut.u_channel_``CHANNEL.controller.nxt_act), \
        .nxt_tag      (tb_top.dut.u_channel_``CHANNEL.controller.nxt_tag), \
        .do_cur_act   (tb_top.dut.u_channel_``CHANNEL.controller.do_cur_act), \
        .do_nxt_act   (tb_top.dut.u_channel_``CHANNEL.controller.do_nxt_act), \
        .do_refresh   (tb_top.dut.u_channel_``CHANNEL.controller.do_refresh), \
        .owed         (tb_top.dut.u_channel_``CHANNEL.controller.owed), \
        .same_bank    (tb_top.dut.u_channel_``CHANNEL.controller.same_bank), \
        .cur_bank_ok  (tb_top.dut.u_channel_``CHANNEL.controller.cur_bank_ok), \
        .nxt_bank_ok  (tb_top.dut.u_channel_``CHANNEL.controller.nxt_bank_ok), \
        .rrd_ok       (tb_top.dut.u_channel_``CHANNEL.controller.rrd_ok), \
        .rd_valid     (tb_top.dut.u_channel_``CHANNEL.controller.rd_valid), \
        .rd_last      (tb_top.dut.u_channel_``CHANNEL.controller.rd_last), \
        .rd_tag       (tb_top.dut.u_channel_``CHANNEL.controller.rd_tag));

    `PORT_PROBE(0, 0, 0, prefetch, a)
    `PORT_PROBE(1, 0, 0, refine, a)
    `PORT_PROBE(2, 0, 1, prefetch, a)
    `PORT_PROBE(3, 0, 1, refine, a)
    `PORT_PROBE(4, 1, 0, prefetch, a)
    `PORT_PROBE(5, 1, 0, refine, a)
    `PORT_PROBE(6, 1, 1, prefetch, a)
    `PORT_PROBE(7, 1, 1, refine, a)
    `PORT_PROBE(8, 2, 0, prefetch, b)
    `PORT_PROBE(9, 2, 0, refine, b)
    `PORT_PROBE(10, 2, 1, prefetch, b)
    `PORT_PROBE(11, 2, 1, refine, b)
    `PORT_PROBE(12, 3, 0, prefetch, b)
    `PORT_PROBE(13, 3, 0, refine, b)
    `PORT_PROBE(14, 3, 1, prefetch, b)
    `PORT_PROBE(15, 3, 1, refine, b)

`undef LANE_PROBE
`undef PORT_PROBE

endmodule

// ----------------------------------------------------------------------------
// Lane classes
// ----------------------------------------------------------------------------

module cycle_probe_lane #(
    parameter ENGINE = 0,
    parameter LANE   = 0
) (
    input wire       clk,
    input wire       active,
    input wire [3:0] state,
    input wire [1:0] level,
    input wire [3:0] iteration,
    input wire       issuing,
    input wire       search_ready,
    input wire       pass_start,
    input wire       res_valid,
    input wire [15:0] res_frame,
    input wire [7:0] res_cell,
    input wire [3:0] res_status
);

    // lane states, as in lk_lane
    localparam L_IDLE = 4'd0, L_PREFETCH = 4'd1, L_PREP1 = 4'd2, L_PREP2 = 4'd3,
               L_TEMPLATE = 4'd4, L_SEARCH = 4'd5, L_ITERATE = 4'd6,
               L_SOLVE = 4'd7, L_FINAL1 = 4'd8, L_FINAL2 = 4'd9, L_END = 4'd10,
               L_FINAL0 = 4'd11;

    localparam PREP = 0, TEMPLATE = 1, SEARCH = 2, SETUP = 3, ITERATE = 4, FINAL = 5;

    integer idle, prefetch, finish;
    integer count [0:2][0:5];
    integer iterations [0:2];
    integer k, m;
    reg     result_seen = 1'b0;
    real    start_ns;

    task clear;
        begin
            idle     = 0;
            prefetch = 0;
            finish   = 0;
            for (k = 0; k < 3; k = k + 1) begin
                iterations[k] = 0;
                for (m = 0; m < 6; m = m + 1)
                    count[k][m] = 0;
            end
        end
    endtask

    initial clear;

    always @(negedge clk) begin
        if (active) begin
            // result taken from the lane: one line per track
            if (res_valid && !result_seen) begin
                $fwrite(tb_top.probe.log, "track %0.1f %0d %0d %0d %0d %0d %0.1f %0d %0d %0d",
                        $realtime, ENGINE, LANE, res_frame, res_cell, res_status, start_ns,
                        idle, prefetch, finish);
                for (k = 2; k >= 0; k = k - 1)
                    $fwrite(tb_top.probe.log, " %0d %0d %0d %0d %0d %0d %0d", iterations[k],
                            count[k][PREP], count[k][TEMPLATE], count[k][SEARCH], count[k][SETUP],
                            count[k][ITERATE], count[k][FINAL]);
                $fwrite(tb_top.probe.log, "\n");
                clear;
            end
            result_seen <= res_valid;

            case (state)
                L_IDLE: begin
                    idle = idle + 1;
                    start_ns = $realtime + 4.0;
                end
                L_PREFETCH:
                    prefetch = prefetch + 1;
                L_PREP1, L_PREP2, L_TEMPLATE:
                    count[level][PREP] = count[level][PREP] + 1;
                L_SEARCH: begin
                    if (pass_start || issuing)
                        count[level][TEMPLATE] = count[level][TEMPLATE] + 1;
                    else if (!search_ready)
                        count[level][SEARCH] = count[level][SEARCH] + 1;
                    else
                        count[level][SETUP] = count[level][SETUP] + 1;
                end
                L_ITERATE, L_SOLVE:
                    count[level][ITERATE] = count[level][ITERATE] + 1;
                L_FINAL0, L_FINAL1, L_FINAL2: begin
                    count[level][FINAL] = count[level][FINAL] + 1;
                    if (state == L_FINAL1)
                        iterations[level] = iteration;
                end
                default:
                    finish = finish + 1;
            endcase
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Row request classes of one read port
// ----------------------------------------------------------------------------

module cycle_probe_port #(
    parameter PORT = 0
) (
    input wire       clk,
    input wire       active,
    input wire       lane_valid,
    input wire       lane_template,
    input wire [15:0] lane_frame,
    input wire [1:0] lane_level,
    input wire [8:0] lane_row,
    input wire       lane_rs_valid,
    input wire       lane_rs_last,
    input wire       fetch_busy,
    input wire       arb_valid,
    input wire [1:0] port_state,
    input wire       port_epoch,
    input wire       port_ready,
    input wire       port_fail,
    input wire       port_event,
    input wire       grant_pick,
    input wire [2:0] grant_port,
    input wire       s3_valid,
    input wire [2:0] s3_port,
    input wire       s3_epoch,
    input wire       check_read,
    input wire       check_error,
    input wire       check_fresh,
    input wire       read_go,
    input wire       write_ready,
    input wire       access_free,
    input wire       acc_valid,
    input wire       acc_ready,
    input wire       acc_write,
    input wire [3:0] acc_tag,
    input wire       cur_valid,
    input wire       cur_write,
    input wire       cur_act,
    input wire [3:0] cur_tag,
    input wire       nxt_valid,
    input wire       nxt_write,
    input wire       nxt_act,
    input wire [3:0] nxt_tag,
    input wire       do_cur_act,
    input wire       do_nxt_act,
    input wire       do_refresh,
    input wire       owed,
    input wire       same_bank,
    input wire       cur_bank_ok,
    input wire       nxt_bank_ok,
    input wire       rrd_ok,
    input wire       rd_valid,
    input wire       rd_last,
    input wire [3:0] rd_tag
);

    localparam [2:0] QUEUE   = PORT % 8;
    localparam [3:0] TAG     = {1'b0, QUEUE};
    localparam [3:0] PARTNER = {1'b0, QUEUE ^ 3'd1};
    // refresh busy time after the command, T_RFC of the controller
    localparam       RFC     = 8;

    localparam P_IDLE = 0, P_SLICE = 1, P_PENDING = 2, P_GRANTED = 3, P_ACCESS = 4, P_RESPONSE = 5;

    // classes, in the order of the log line
    localparam GAP = 0, SLICE = 1, CHECK = 2, UNCOMMITTED = 3, VOIDED = 4, PICK = 5, WRITES = 6,
               REFRESH = 7, OWN = 8, OTHERS = 9, BANK = 10, ACCESS = 11, RESPONSE = 12, CLASSES = 13;

    integer phase = P_IDLE;
    integer outcome = 0;
    integer count [0:CLASSES-1];
    integer total = 0;
    integer refresh_left = 0;
    integer k;
    integer reason;
    reg        template_r;
    reg [15:0] frame_r;
    reg [1:0]  level_r;
    reg [8:0]  row_r;
    real       issue_ns;

    initial
        for (k = 0; k < CLASSES; k = k + 1)
            count[k] = 0;

    wire refresh_busy = owed | (refresh_left != 0);
    wire mine_in_acc  = acc_valid & ~acc_write & (acc_tag == TAG);
    wire mine_in_nxt  = nxt_valid & ~nxt_write & (nxt_tag == TAG);
    wire mine_in_cur  = cur_valid & ~cur_write & (cur_tag == TAG);

    // what holds the controller ahead of this port's read
    function integer ahead;
        input dummy;
        begin
            if (refresh_busy)
                ahead = REFRESH;
            else if ((cur_valid & cur_write & (cur_tag != TAG)) | (nxt_valid & nxt_write))
                ahead = WRITES;
            else if ((cur_valid & (cur_tag == PARTNER)) | (nxt_valid & (nxt_tag == PARTNER)))
                ahead = OWN;
            else
                ahead = OTHERS;
        end
    endfunction

    always @(negedge clk) begin
        if (do_refresh)
            refresh_left <= RFC;
        else if (refresh_left != 0)
            refresh_left <= refresh_left - 1;

        if (active) begin
            reason = -1;
            case (phase)
                P_IDLE: begin
                    if (lane_valid) begin
                        reason     = SLICE;
                        phase      = P_SLICE;
                        outcome    = 0;
                        issue_ns   = $realtime;
                        template_r = lane_template;
                        frame_r    = lane_frame;
                        level_r    = lane_level;
                        row_r      = lane_row;
                    end else if (fetch_busy) begin
                        count[GAP] = count[GAP] + 1;
                    end
                end

                P_SLICE: begin
                    reason = SLICE;
                    if (port_state == 2'd0 && arb_valid)
                        phase = P_PENDING;
                end

                P_PENDING: begin
                    if (port_fail) begin
                        reason = PICK;
                        phase  = P_RESPONSE;
                    end else if (port_ready) begin
                        if (read_go && grant_pick) begin
                            reason = PICK;
                            phase  = P_GRANTED;
                        end else if (write_ready)
                            reason = WRITES;
                        else if (!access_free)
                            reason = ahead(1'b0);
                        else if (read_go)
                            reason = (grant_port == PARTNER[2:0]) ? OWN : OTHERS;
                        else
                            reason = PICK;
                    end else begin
                        reason = (outcome == 1) ? UNCOMMITTED : (outcome == 2) ? VOIDED : CHECK;
                    end

                    // outcome of the shared check for this port
                    if (s3_valid && s3_port == QUEUE && s3_epoch == port_epoch) begin
                        if (check_read && !(check_fresh && !port_event))
                            outcome = 2;
                        else if (!check_read && !check_error)
                            outcome = 1;
                    end
                end

                P_GRANTED: begin
                    if ((do_nxt_act && mine_in_nxt) || (do_cur_act && mine_in_cur)) begin
                        reason = ACCESS;
                        phase  = P_ACCESS;
                    end else if (mine_in_acc) begin
                        reason = acc_ready ? PICK : ahead(1'b0);
                    end else if (mine_in_nxt) begin
                        if (refresh_busy)
                            reason = REFRESH;
                        else if ((cur_valid && same_bank) || !nxt_bank_ok || !rrd_ok)
                            reason = BANK;
                        else if (do_cur_act)
                            reason = ahead(1'b0);
                        else
                            reason = PICK;
                    end else if (mine_in_cur) begin
                        if (refresh_busy)
                            reason = REFRESH;
                        else if (!cur_bank_ok || !rrd_ok)
                            reason = BANK;
                        else
                            reason = PICK;
                    end else begin
                        reason = PICK;
                    end
                end

                P_ACCESS: begin
                    // activated early in the next slot, columns wait for the current access
                    if (mine_in_nxt && nxt_act && cur_valid && cur_tag != TAG)
                        reason = ahead(1'b0);
                    else
                        reason = ACCESS;
                    if (rd_valid && rd_last && rd_tag == TAG)
                        phase = P_RESPONSE;
                end

                default: begin
                    reason = RESPONSE;
                end
            endcase

            if (reason >= 0) begin
                count[reason] = count[reason] + 1;
                total = total + 1;
            end

            // last word at the lane ends the request
            if (phase == P_RESPONSE && lane_rs_valid && lane_rs_last) begin
                $fwrite(tb_top.probe.log, "request %0.1f %0d %0d %0d %0d %0d %0.1f",
                        $realtime, PORT, frame_r, template_r, level_r, row_r, issue_ns);
                for (k = 0; k < CLASSES; k = k + 1)
                    $fwrite(tb_top.probe.log, " %0d", count[k]);
                $fwrite(tb_top.probe.log, " %0d\n", total);
                for (k = 0; k < CLASSES; k = k + 1)
                    count[k] = 0;
                total = 0;
                phase = P_IDLE;
            end
        end
    end

endmodule
