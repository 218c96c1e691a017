// ============================================================================
// event_buffer.v
// Small single-clock FIFO in distributed RAM
// ============================================================================

module event_buffer #(
    parameter WIDTH      = 60,
    parameter DEPTH_LOG2 = 5
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             flush,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] pop_data,
    output wire             empty,
    output wire             full
);

    reg [WIDTH-1:0]    memory [0:(1<<DEPTH_LOG2)-1];
    reg [DEPTH_LOG2:0] write_at;
    reg [DEPTH_LOG2:0] read_at;

    assign empty    = (write_at == read_at);
    assign full     = (write_at == {~read_at[DEPTH_LOG2], read_at[DEPTH_LOG2-1:0]});
    assign pop_data = memory[read_at[DEPTH_LOG2-1:0]];

    always @(posedge clk) begin
        if (push && !full)
            memory[write_at[DEPTH_LOG2-1:0]] <= push_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_at <= {(DEPTH_LOG2+1){1'b0}};
            read_at  <= {(DEPTH_LOG2+1){1'b0}};
        end else if (flush) begin
            write_at <= {(DEPTH_LOG2+1){1'b0}};
            read_at  <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            if (push && !full)
                write_at <= write_at + 1'b1;
            if (pop && !empty)
                read_at <= read_at + 1'b1;
        end
    end

endmodule
