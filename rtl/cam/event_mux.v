// ============================================================================
// event_mux.v
// Pix-side merge of frame events into the core FIFO
// ============================================================================

module event_mux #(
    parameter DET_DEPTH_LOG2 = 5
) (
    input  wire         clk_pix,
    input  wire         rst_pix_n,

    input  wire         trigger,
    input  wire [31:0]  trigger_number,
    input  wire [31:0]  exposure_time,
    input  wire [31:0]  lk_min_trace,
    input  wire [3:0]   lk_cap,
    input  wire [7:0]   lk_epsilon,
    input  wire [7:0]   lk_reject,
    input  wire         predictor,

    input  wire [3:0]   cam_lost,
    input  wire [3:0]   trig_done,
    input  wire [31:0]  prev_flags,
    input  wire [3:0]   cam_event_valid,
    input  wire [3:0]   cam_event_rejoin,
    input  wire [63:0]  cam_event_frame,

    input  wire [3:0]   det_valid,
    input  wire [3:0]   det_marker,
    input  wire [63:0]  det_frame,
    input  wire [31:0]  det_cell,
    input  wire [39:0]  det_x,
    input  wire [35:0]  det_y,
    input  wire [63:0]  det_strength,
    output reg  [3:0]   det_dropped,

    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         evt_rd_en,
    output wire [71:0]  evt_rd_data,
    output wire         evt_rd_empty
);

    localparam [3:0] K_TRIG        = 4'd1;
    localparam [3:0] K_TRIG_CFG    = 4'd2;
    localparam [3:0] K_TRIG_EVENTS = 4'd3;
    localparam [3:0] K_DETECTION   = 4'd4;
    localparam [3:0] K_ROW_DONE    = 4'd5;
    localparam [3:0] K_CAM_LOST    = 4'd6;
    localparam [3:0] K_CAM_REJOIN  = 4'd7;

    // ------------------------------------------------------------------------
    // Crossing to core
    // ------------------------------------------------------------------------

    wire        pix_side_n;
    wire        core_side_n;
    reg         evt_wr_en;
    reg  [71:0] evt_wr_data;
    wire        evt_full;
    wire [9:0]  evt_level;

    joint_reset #(.STAGES(3)) crossing_reset (
        .clk_a     (clk_pix),
        .rst_a_n   (rst_pix_n),
        .clk_b     (clk_core),
        .rst_b_n   (rst_core_n),
        .joint_a_n (pix_side_n),
        .joint_b_n (core_side_n)
    );

    async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) events (
        .wr_clk   (clk_pix),
        .wr_rst_n (pix_side_n),
        .wr_en    (evt_wr_en),
        .wr_data  (evt_wr_data),
        .wr_full  (evt_full),
        .wr_level (evt_level),
        .rd_clk   (clk_core),
        .rd_rst_n (core_side_n),
        .rd_en    (evt_rd_en),
        .rd_data  (evt_rd_data),
        .rd_empty (evt_rd_empty)
    );

    // crossing state as seen by the write side
    reg crossing_up;

    always @(posedge clk_pix or negedge pix_side_n) begin
        if (!pix_side_n)
            crossing_up <= 1'b0;
        else
            crossing_up <= 1'b1;
    end

    // a trigger group needs three free entries
    wire room_for_group = !evt_full && (evt_level <= 10'd509);

    // ------------------------------------------------------------------------
    // Detection buffers
    // ------------------------------------------------------------------------

    wire [3:0]  det_empty;
    wire [3:0]  det_full;
    wire [239:0] det_head;
    reg  [3:0]  det_pop;
    reg         flushing;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : camera
            event_buffer #(.WIDTH(60), .DEPTH_LOG2(DET_DEPTH_LOG2)) buffer (
                .clk       (clk_pix),
                .rst_n     (rst_pix_n),
                .flush     (flushing),
                .push      (det_valid[n]),
                .push_data ({det_marker[n], det_frame[16*n+15:16*n], det_cell[8*n+7:8*n],
                             det_x[10*n+9:10*n], det_y[9*n+8:9*n], det_strength[16*n+15:16*n]}),
                .pop       (det_pop[n]),
                .pop_data  (det_head[60*n+59:60*n]),
                .empty     (det_empty[n]),
                .full      (det_full[n])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Trigger group and camera events
    // ------------------------------------------------------------------------

    reg         group_wait;
    reg  [3:0]  group_done;
    reg  [1:0]  group_step;
    reg  [31:0] group_number;
    reg  [31:0] group_exposure;
    reg  [31:0] group_min_trace;
    reg  [3:0]  group_cap;
    reg  [7:0]  group_epsilon;
    reg  [7:0]  group_reject;
    reg         group_predictor;
    reg  [3:0]  group_lost;
    reg  [31:0] group_flags;

    reg  [3:0]  event_pending;
    reg  [3:0]  event_rejoin;
    reg  [63:0] event_frame;

    reg  [1:0]  turn;

    wire group_ready = group_wait && (group_done == 4'hF);

    // next camera with a buffered detection, round robin from turn
    reg  [1:0]  det_pick;
    reg         det_any;
    integer     p;

    always @(*) begin
        det_pick = turn;
        det_any  = 1'b0;
        for (p = 3; p >= 0; p = p - 1) begin
            if (!det_empty[(turn + p[1:0]) & 2'd3]) begin
                det_pick = (turn + p[1:0]) & 2'd3;
                det_any  = 1'b1;
            end
        end
    end

    // first camera with a pending lost or rejoin event
    reg  [1:0]  event_pick;
    integer     q;

    always @(*) begin
        event_pick = 2'd0;
        for (q = 3; q >= 0; q = q - 1)
            if (event_pending[q])
                event_pick = q[1:0];
    end

    integer     i;
    integer     j;

    wire [59:0] head = det_head[60*det_pick +: 60];

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            group_wait      <= 1'b0;
            group_done      <= 4'd0;
            group_step      <= 2'd0;
            event_pending   <= 4'd0;
            turn            <= 2'd0;
            det_pop         <= 4'd0;
            det_dropped     <= 4'd0;
            flushing        <= 1'b0;
            evt_wr_en       <= 1'b0;
        end else begin
            evt_wr_en   <= 1'b0;
            det_pop     <= 4'd0;
            det_dropped <= det_valid & det_full;
            flushing    <= ~crossing_up;

            // collect the trigger group
            if (trigger) begin
                group_wait <= 1'b1;
                group_done <= 4'd0;
            end else begin
                group_done <= group_done | trig_done;
            end

            for (i = 0; i < 4; i = i + 1)
                if (cam_event_valid[i])
                    event_pending[i] <= 1'b1;

            // Everything is dropped while the crossing is in reset, because
            // the core restarts at the first trigger after release.
            if (!crossing_up) begin
                group_wait    <= 1'b0;
                group_step    <= 2'd0;
                event_pending <= 4'd0;
            end else if (group_step != 2'd0) begin
                evt_wr_en  <= 1'b1;
                group_step <= (group_step == 2'd2) ? 2'd0 : group_step + 2'd1;
            end else if (group_ready && room_for_group && !evt_wr_en) begin
                group_wait <= 1'b0;
                group_step <= 2'd1;
                evt_wr_en  <= 1'b1;
            end else if (!evt_full && !evt_wr_en && event_pending != 4'd0) begin
                evt_wr_en                 <= 1'b1;
                event_pending[event_pick] <= 1'b0;
            end else if (!evt_full && !evt_wr_en && det_any) begin
                evt_wr_en         <= 1'b1;
                det_pop[det_pick] <= 1'b1;
                turn              <= det_pick + 2'd1;
            end
        end
    end

    // Group, camera event and FIFO word fields carry no reset. Each is
    // written before the flag that sends it (group_wait, event_pending,
    // evt_wr_en) is set.
    always @(posedge clk_pix) begin
        if (trigger) begin
            group_number    <= trigger_number;
            group_exposure  <= exposure_time;
            group_min_trace <= lk_min_trace;
            group_cap       <= lk_cap;
            group_epsilon   <= lk_epsilon;
            group_reject    <= lk_reject;
            group_predictor <= predictor;
            group_lost      <= cam_lost;
        end
        for (j = 0; j < 4; j = j + 1)
            if (trig_done[j])
                group_flags[8*j +: 8] <= prev_flags[8*j +: 8];

        for (j = 0; j < 4; j = j + 1)
            if (cam_event_valid[j]) begin
                event_rejoin[j]         <= cam_event_rejoin[j];
                event_frame[16*j +: 16] <= cam_event_frame[16*j +: 16];
            end

        if (crossing_up) begin
            if (group_step != 2'd0) begin
                if (group_step == 2'd1)
                    evt_wr_data <= {K_TRIG_CFG, 4'd0, group_min_trace, group_cap,
                                    group_epsilon, group_reject, 7'd0, group_predictor, group_lost};
                else
                    evt_wr_data <= {K_TRIG_EVENTS, 4'd0, group_number[15:0] - 16'd1,
                                    16'd0, group_flags};
            end else if (group_ready && room_for_group && !evt_wr_en) begin
                evt_wr_data <= {K_TRIG, 4'd0, group_number, group_exposure};
            end else if (!evt_full && !evt_wr_en && event_pending != 4'd0) begin
                evt_wr_data <= {(event_rejoin[event_pick] ? K_CAM_REJOIN : K_CAM_LOST),
                                event_pick, event_frame[16*event_pick +: 16], 50'd0};
            end else if (!evt_full && !evt_wr_en && det_any) begin
                if (head[59])
                    evt_wr_data <= {K_ROW_DONE, det_pick, head[58:43], 46'd0, head[42:39]};
                else
                    evt_wr_data <= {K_DETECTION, det_pick, head[58:43], head[42:35],
                                    head[34:25], head[24:16], 7'd0, head[15:0]};
            end
        end
    end

endmodule
