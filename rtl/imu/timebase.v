// ============================================================================
// timebase.v
// Microsecond time, triggers and per-trigger settings
// ============================================================================

module timebase #(
    parameter [7:0] LK_REJECT_RESET = 8'd0
) (
    input  wire        clk_pix,
    input  wire        rst_pix_n,

    input  wire [3:0]  trig_enable,
    input  wire [31:0] trig_period,
    input  wire [31:0] trig_width,
    input  wire [31:0] exposure_offset,
    input  wire [31:0] harris_threshold_reg,
    input  wire [3:0]  lk_cap_reg,
    input  wire [7:0]  lk_epsilon_reg,
    input  wire [31:0] lk_min_trace_reg,
    input  wire [7:0]  lk_reject_reg,
    input  wire        predictor_reg,
    input  wire [3:0]  image_mask_reg,
    input  wire [7:0]  image_decimation_reg,
    input  wire        image_one_shot_reg,
    output wire        image_one_shot_clear,

    output reg  [31:0] time_us,
    output reg         trigger,
    output reg  [31:0] trigger_number,
    output reg  [31:0] exposure_time,
    output reg  [31:0] harris_threshold,
    output reg  [3:0]  lk_cap,
    output reg  [7:0]  lk_epsilon,
    output reg  [31:0] lk_min_trace,
    output reg  [7:0]  lk_reject,
    output reg         predictor,
    output reg  [3:0]  cam_trig,
    output reg         imu_fsync,

    output reg         select_settled,
    output reg  [15:0] select_frame,
    output reg  [3:0]  select_mask
);

    localparam [31:0] FIRST_TRIGGER = 32'd1000;

    // ------------------------------------------------------------------------
    // Microsecond counter
    // ------------------------------------------------------------------------

    reg  [5:0]  prescale;
    reg  [31:0] next_time;
    reg  [31:0] trigger_count;
    reg  [31:0] width_left;

    // The trigger pins start low, as GSR leaves them, so no camera counts a
    // pulse before the first pix clock edge applies the reset.
    initial begin
        cam_trig  = 4'd0;
        imu_fsync = 1'b0;
    end

    wire tick = (prescale == 6'd49);
    wire fire = tick && (time_us + 32'd1 == next_time);

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            prescale         <= 6'd0;
            time_us          <= 32'd0;
            next_time        <= FIRST_TRIGGER;
            trigger_count    <= 32'd0;
            width_left       <= 32'd0;
            trigger          <= 1'b0;
            trigger_number   <= 32'd0;
            exposure_time    <= 32'd0;
            harris_threshold <= 32'd0;
            lk_cap           <= 4'd10;
            lk_epsilon       <= 8'd3;
            lk_min_trace     <= 32'd256;
            lk_reject        <= LK_REJECT_RESET;
            predictor        <= 1'b1;
            cam_trig         <= 4'd0;
            imu_fsync        <= 1'b0;
        end else begin
            prescale <= tick ? 6'd0 : prescale + 6'd1;
            trigger  <= fire;

            if (tick)
                time_us <= time_us + 32'd1;

            // trigger and settings snapshot
            if (fire) begin
                next_time        <= next_time + trig_period;
                trigger_count    <= trigger_count + 32'd1;
                trigger_number   <= trigger_count;
                exposure_time    <= next_time + exposure_offset;
                harris_threshold <= harris_threshold_reg;
                lk_cap           <= lk_cap_reg;
                lk_epsilon       <= lk_epsilon_reg;
                lk_min_trace     <= lk_min_trace_reg;
                lk_reject        <= lk_reject_reg;
                predictor        <= predictor_reg;
                width_left       <= trig_width;
            end else if (tick && width_left != 32'd0) begin
                width_left <= width_left - 32'd1;
            end

            // trigger pulses
            cam_trig  <= (fire ? (trig_width != 32'd0) : (width_left != 32'd0 && !(tick && width_left == 32'd1)))
                         ? trig_enable : 4'd0;
            imu_fsync <= fire ? (trig_width != 32'd0) : (width_left != 32'd0 && !(tick && width_left == 32'd1));
        end
    end

    // ------------------------------------------------------------------------
    // Image frame selection
    // ------------------------------------------------------------------------

    reg  [3:0]  image_mask;
    reg         image_one_shot;
    reg  [8:0]  divisor;
    reg  [31:0] dividend;
    reg  [7:0]  remainder;
    reg  [5:0]  steps;

    assign image_one_shot_clear = fire & image_one_shot_reg;

    // restoring remainder, one dividend bit a cycle from the top
    wire [8:0] shifted = {remainder, dividend[31]};
    wire       fits    = (shifted >= divisor);
    wire [8:0] reduced = fits ? shifted - divisor : shifted;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            image_mask     <= 4'd0;
            image_one_shot <= 1'b0;
            divisor        <= 9'd1;
            dividend       <= 32'd0;
            remainder      <= 8'd0;
            steps          <= 6'd0;
            select_settled <= 1'b0;
            select_frame   <= 16'd0;
            select_mask    <= 4'd0;
        end else if (fire) begin
            image_mask     <= image_mask_reg;
            image_one_shot <= image_one_shot_reg;
            divisor        <= {1'b0, image_decimation_reg} + 9'd1;
            dividend       <= trigger_count;
            remainder      <= 8'd0;
            steps          <= 6'd32;
            select_settled <= 1'b0;
        end else if (steps != 6'd0) begin
            dividend  <= {dividend[30:0], 1'b0};
            remainder <= reduced[7:0];
            steps     <= steps - 6'd1;
            if (steps == 6'd1) begin
                select_settled <= 1'b1;
                select_frame   <= trigger_number[15:0];
                select_mask    <= image_mask & {4{image_one_shot || reduced == 9'd0}};
            end
        end
    end

endmodule
