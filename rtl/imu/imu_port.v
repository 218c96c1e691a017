// ============================================================================
// imu_port.v
// SPI mode 0 master for the inertial sensor
// ============================================================================

module imu_port (
    input  wire         clk_pix,
    input  wire         rst_pix_n,

    input  wire         enable,
    input  wire [7:0]   first_register,
    input  wire [4:0]   burst_bytes,
    input  wire [7:0]   sclk_divider,
    input  wire [31:0]  time_us,

    output reg          imu_sclk,
    output reg          imu_mosi,
    input  wire         imu_miso,
    output reg          imu_cs_n,
    input  wire         imu_int,

    output reg          pkt_valid,
    input  wire         pkt_ready,
    output wire [2:0]   pkt_words,
    output wire [191:0] pkt_data
);

    // ------------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------------

    wire int_seen;
    reg  int_last;
    reg  miso_in;

    sync_bit #(.STAGES(2)) int_sync (
        .clk   (clk_pix),
        .rst_n (rst_pix_n),
        .d     (imu_int),
        .q     (int_seen)
    );

    always @(posedge clk_pix)
        miso_in <= imu_miso;

    // pin power-up values, as after GSR
    initial begin
        imu_sclk = 1'b0;
        imu_mosi = 1'b0;
        imu_cs_n = 1'b1;
    end

    wire int_rise = int_seen & ~int_last;

    // ------------------------------------------------------------------------
    // Transfer
    // ------------------------------------------------------------------------

    localparam S_IDLE   = 3'd0;
    localparam S_SETUP  = 3'd1;
    localparam S_LOW    = 3'd2;
    localparam S_HIGH   = 3'd3;
    localparam S_HOLD   = 3'd4;
    localparam S_GAP    = 3'd5;

    reg  [2:0]   state;
    reg  [7:0]   divider;
    reg  [7:0]   half_count;
    reg  [4:0]   byte_count;
    reg  [4:0]   byte_index;
    reg  [2:0]   bit_index;
    reg  [7:0]   shift_out;
    reg  [6:0]   shift_in;
    reg  [127:0] bytes;
    reg  [31:0]  sample_time;
    reg  [7:0]   sample_number;
    reg  [7:0]   packet_number;

    wire half_done = (half_count == divider);
    wire [4:0] burst_raw = burst_bytes;
    wire [4:0] burst = (burst_raw == 5'd0) ? 5'd1 : (burst_raw > 5'd16) ? 5'd16 : burst_raw;

    // payload words after the packet word: time, then the bytes
    wire [7:0] payload = 8'd1 + {3'd0, (byte_count + 5'd3) >> 2};

    assign pkt_words = payload[2:0] + 3'd1;
    assign pkt_data  = {bytes, sample_time,
                        4'hA, 4'd3, payload, packet_number, 3'd0, byte_count};

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            int_last        <= 1'b0;
            state           <= S_IDLE;
            divider         <= 8'd0;
            half_count      <= 8'd0;
            byte_count      <= 5'd1;
            byte_index      <= 5'd0;
            bit_index       <= 3'd7;
            sample_number   <= 8'd0;
            pkt_valid       <= 1'b0;
            imu_sclk        <= 1'b0;
            imu_mosi        <= 1'b0;
            imu_cs_n        <= 1'b1;
        end else begin
            int_last <= int_seen;

            if (pkt_valid && pkt_ready)
                pkt_valid <= 1'b0;

            // A sample that arrives while the previous one is still in
            // flight is skipped but still numbered, so the host sees a gap.
            if (int_rise && enable) begin
                sample_number <= sample_number + 8'd1;
                if (state == S_IDLE && !pkt_valid) begin
                    divider         <= sclk_divider;
                    byte_count      <= burst;
                    byte_index      <= 5'd0;
                    bit_index       <= 3'd7;
                    half_count      <= 8'd0;
                    imu_cs_n        <= 1'b0;
                    state           <= S_SETUP;
                end
            end

            case (state)
                S_SETUP: begin
                    half_count <= half_count + 8'd1;
                    if (half_done) begin
                        half_count <= 8'd0;
                        imu_mosi   <= shift_out[7];
                        state      <= S_LOW;
                    end
                end

                S_LOW: begin
                    half_count <= half_count + 8'd1;
                    if (half_done) begin
                        half_count <= 8'd0;
                        imu_sclk   <= 1'b1;
                        state      <= S_HIGH;
                    end
                end

                // sample MISO at the end of the high phase
                S_HIGH: begin
                    half_count <= half_count + 8'd1;
                    if (half_done) begin
                        half_count <= 8'd0;
                        imu_sclk   <= 1'b0;
                        bit_index  <= bit_index - 3'd1;
                        if (bit_index == 3'd0) begin
                            byte_index <= byte_index + 5'd1;
                            if (byte_index == byte_count) begin
                                imu_mosi <= 1'b0;
                                state    <= S_HOLD;
                            end else begin
                                imu_mosi <= 1'b0;
                                state    <= S_LOW;
                            end
                        end else begin
                            imu_mosi <= shift_out[6];
                            state    <= S_LOW;
                        end
                    end
                end

                S_HOLD: begin
                    half_count <= half_count + 8'd1;
                    if (half_done) begin
                        half_count <= 8'd0;
                        imu_cs_n   <= 1'b1;
                        state      <= S_GAP;
                    end
                end

                S_GAP: begin
                    half_count <= half_count + 8'd1;
                    if (half_done) begin
                        half_count <= 8'd0;
                        pkt_valid  <= 1'b1;
                        state      <= S_IDLE;
                    end
                end

                default: ;
            endcase
        end
    end

    // Shift registers and packet fields carry no reset. They are loaded
    // when a transfer starts and reach the packet only with pkt_valid.
    always @(posedge clk_pix) begin
        if (state == S_HIGH && half_done) begin
            shift_in  <= {shift_in[5:0], miso_in};
            shift_out <= {shift_out[6:0], 1'b0};
            if (bit_index == 3'd0 && byte_index != 5'd0)
                bytes[8*(byte_index-5'd1) +: 8] <= {shift_in[6:0], miso_in};
        end

        // a start happens only in S_IDLE, so its clear never meets a byte
        if (int_rise && enable && state == S_IDLE && !pkt_valid) begin
            packet_number <= sample_number;
            sample_time   <= time_us;
            shift_out     <= 8'h80 | first_register;
            bytes         <= 128'd0;
        end
    end

endmodule
