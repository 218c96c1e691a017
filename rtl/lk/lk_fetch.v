// ============================================================================
// lk_fetch.v
// Patch read port with response buffer
// ============================================================================

// A segment is a run of image rows of one patch. Rows are requested one at a
// time, and a row is requested only when the buffer can take its whole
// response, because rs_valid has no ready. Completion is counted where the
// buffer is emptied into the patch banks, so seg_done means the data is
// readable.

module lk_fetch (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        seg_valid,
    output wire        seg_ready,
    input  wire        seg_template,
    input  wire [15:0] seg_frame,
    input  wire [1:0]  seg_level,
    input  wire [8:0]  seg_row,
    input  wire [4:0]  seg_rows,
    input  wire [7:0]  seg_word,
    input  wire [2:0]  seg_count,
    input  wire [9:0]  seg_base,
    input  wire        cancel,
    output reg         seg_done,
    output reg  [1:0]  seg_error,
    output wire        busy,

    output reg         rq_valid,
    input  wire        rq_ready,
    output reg         rq_template,
    output reg  [15:0] rq_frame,
    output reg  [1:0]  rq_level,
    output reg  [8:0]  rq_row,
    output reg  [7:0]  rq_word,
    output reg  [2:0]  rq_count,
    input  wire        rs_valid,
    input  wire [31:0] rs_data,
    input  wire        rs_last,
    input  wire [1:0]  rs_error,

    output wire        wr_valid,
    input  wire        wr_take,
    output wire [9:0]  wr_addr,
    output wire        wr_parity,
    output wire [31:0] wr_data
);

    // ------------------------------------------------------------------------
    // Segment state
    // ------------------------------------------------------------------------

    reg        active;
    reg        stopped;
    reg        pending;
    reg [4:0]  rows_total;
    reg [4:0]  rows_issued;
    reg [4:0]  rows_written;
    reg [4:0]  resp_row;
    reg [2:0]  resp_beat;
    reg [9:0]  base;

    // ------------------------------------------------------------------------
    // Response buffer
    // ------------------------------------------------------------------------

    // entry: error, last, parity, address, data
    reg  [44:0] buffer [0:15];
    reg  [3:0]  put_ptr;
    reg  [3:0]  get_ptr;
    reg  [4:0]  used;
    reg         empty;

    wire        beat     = rs_valid & pending;
    wire        beat_err = beat & (rs_error != 2'd0);
    wire [9:0]  beat_addr = base + {3'b000, resp_row[4:1], resp_beat};
    wire [44:0] beat_entry = beat_err
                           ? {1'b1, 1'b1, resp_row[0], beat_addr, 30'd0, rs_error}
                           : {1'b0, rs_last, resp_row[0], beat_addr, rs_data};

    always @(posedge clk) begin
        if (beat)
            buffer[put_ptr] <= beat_entry;
    end

    // An error entry ends its segment, so it is the newest entry of the
    // buffer until the buffer is empty, and it is the head exactly when it
    // is the only entry. The pop and the bank write arbiter therefore take
    // the error flag from two registers instead of from the buffer read.
    reg         error_held;
    reg         single;

    // bit 44 is read only by the simulation check
    /* verilator lint_off UNUSEDSIGNAL */
    wire [44:0] head      = buffer[get_ptr];
    /* verilator lint_on UNUSEDSIGNAL */
    wire        head_err  = error_held & single;
    wire        head_last = head[43];

    assign wr_valid  = ~empty & ~head_err;
    assign wr_parity = head[42];
    assign wr_addr   = head[41:32];
    assign wr_data   = head[31:0];

    wire        pop = head_err | (wr_valid & wr_take);

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    wire room       = (used <= 5'd9);
    wire more_rows  = (rows_issued != rows_total);
    wire issue_now  = active & ~stopped & ~cancel & ~pending & ~rq_valid &
                      more_rows & room;
    wire quiet      = ~pending & ~rq_valid & empty;

    assign seg_ready = ~active;
    assign busy      = active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active       <= 1'b0;
            stopped      <= 1'b0;
            pending      <= 1'b0;
            rows_total   <= 5'd0;
            rows_issued  <= 5'd0;
            rows_written <= 5'd0;
            put_ptr      <= 4'd0;
            get_ptr      <= 4'd0;
            used         <= 5'd0;
            empty        <= 1'b1;
            single       <= 1'b0;
            error_held   <= 1'b0;
            seg_done     <= 1'b0;
            seg_error    <= 2'd0;
            rq_valid     <= 1'b0;
        end else begin
            // segment start
            if (seg_valid & ~active) begin
                active       <= 1'b1;
                stopped      <= 1'b0;
                rows_total   <= seg_rows;
                rows_issued  <= 5'd0;
                rows_written <= 5'd0;
                seg_done     <= 1'b0;
                seg_error    <= 2'd0;
            end

            // row requests
            if (issue_now)
                rq_valid <= 1'b1;
            if (rq_valid & rq_ready) begin
                rq_valid    <= 1'b0;
                pending     <= 1'b1;
                rows_issued <= rows_issued + 5'd1;
            end

            // responses
            if (beat & ~pop) begin
                used   <= used + 5'd1;
                empty  <= 1'b0;
                single <= (used == 5'd0);
            end else if (pop & ~beat) begin
                used   <= used - 5'd1;
                empty  <= (used == 5'd1);
                single <= (used == 5'd2);
            end

            if (beat_err)
                error_held <= 1'b1;
            else if (head_err)
                error_held <= 1'b0;

            if (beat) begin
                put_ptr <= put_ptr + 4'd1;
                if (rs_last | beat_err)
                    pending <= 1'b0;
                if (beat_err)
                    stopped <= 1'b1;
            end

            // buffer drain
            if (pop) begin
                get_ptr <= get_ptr + 4'd1;
                if (head_err)
                    seg_error <= head[1:0];
                else if (head_last)
                    rows_written <= rows_written + 5'd1;
            end

            if (cancel)
                stopped <= 1'b1;

            // segment end
            if (active) begin
                if (~stopped & ~cancel & ~more_rows & quiet &
                    (rows_written == rows_total)) begin
                    active   <= 1'b0;
                    seg_done <= 1'b1;
                end else if ((stopped | cancel) & quiet) begin
                    active <= 1'b0;
                end
            end
        end
    end

    // request fields and response addresses
    always @(posedge clk) begin
        if (seg_valid & ~active) begin
            base        <= seg_base;
            rq_template <= seg_template;
            rq_frame    <= seg_frame;
            rq_level    <= seg_level;
            rq_row      <= seg_row;
            rq_word     <= seg_word;
            rq_count    <= seg_count;
        end

        if (rq_valid & rq_ready) begin
            resp_row  <= rows_issued;
            resp_beat <= 3'd0;
        end

        if (beat) begin
            resp_beat <= resp_beat + 3'd1;
            if (rs_last | beat_err)
                rq_row <= rq_row + 9'd1;
        end
    end

`ifndef SYNTHESIS
    // error flag of the head against the buffer entry
    reg check_on;

    initial check_on = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            check_on <= 1'b0;
        else
            check_on <= 1'b1;
    end

    always @(posedge clk) begin
        if (check_on === 1'b1 && ~empty && head_err !== head[44])
            $fatal(1, "lk_fetch: head error flag %0d differs from entry %0d", head_err, get_ptr);
    end
`endif

`ifdef FORMAL
    // ------------------------------------------------------------------------
    // Properties of the response buffer
    // ------------------------------------------------------------------------

    reg past_valid = 1'b0;

    always @(posedge clk)
        past_valid <= 1'b1;

    always @(*)
        assume(rst_n == past_valid);

    // a row is answered with at most seven words
    always @(*)
        if (beat & ~rs_last & ~beat_err)
            assume(resp_beat != 3'd6);

    wire [3:0] span = put_ptr - get_ptr;
    reg  [3:0] offset;
    integer    k;

    always @(*) begin
        if (past_valid && rst_n) begin
            assert(used <= 5'd16);
            assert(used[3:0] == span);
            assert(empty == (used == 5'd0));
            assert(single == (used == 5'd1));
            if (rq_valid)
                assert(used <= 5'd9 && ~pending);
            if (pending)
                assert(used <= 5'd9 + {2'b00, resp_beat} && resp_beat <= 3'd6);
            if (~empty || pending || rq_valid)
                assert(active);
            if (error_held)
                assert(~pending && ~empty && stopped && ~rq_valid);
            if (~empty)
                assert(head_err == head[44]);

            // only the newest entry can be an error entry
            for (k = 0; k < 16; k = k + 1) begin
                offset = k[3:0] - get_ptr;
                if ({1'b0, offset} + 5'd1 < used)
                    assert(buffer[k][44] == 1'b0);
                if (used != 5'd0 && {1'b0, offset} + 5'd1 == used)
                    assert(buffer[k][44] == error_held);
            end
        end
    end
`endif

endmodule
