// ============================================================================
// census_top.v
// Two-clock test design of the timing census
// ============================================================================

// u_chain holds a planted late path on clk_a (250 MHz): chain_start feeds
// twenty kept LUT stages into chain_end. u_store on clk_b (100 MHz) holds a
// block RAM, a multiplier, a carry chain and a falling-edge register.

module census_top (
    input  wire        clk_a,
    input  wire        clk_b,
    input  wire [15:0] a_in,
    input  wire [17:0] b_in,
    input  wire [8:0]  b_addr,
    input  wire        b_write,
    output wire        a_out,
    output wire [35:0] b_out
);

    chain_unit u_chain (
        .clk    (clk_a),
        .data   (a_in),
        .result (a_out)
    );

    store_unit u_store (
        .clk     (clk_b),
        .data    (b_in),
        .address (b_addr),
        .write   (b_write),
        .result  (b_out)
    );

endmodule

module chain_unit (
    input  wire        clk,
    input  wire [15:0] data,
    output wire        result
);

    reg [15:0] chain_start;
    reg        chain_end;

    always @(posedge clk) chain_start <= data;

    // stages kept apart
    (* keep *) wire [20:0] stage;
    assign stage[0] = chain_start[0];

    genvar i;
    generate
        for (i = 1; i <= 20; i = i + 1) begin : g_stage
            assign stage[i] = (stage[i-1] ^ chain_start[i % 16]) | (chain_start[(i + 5) % 16] & ~chain_start[(i + 9) % 16]);
        end
    endgenerate

    always @(posedge clk) chain_end <= stage[20];

    assign result = chain_end;

endmodule

module store_unit (
    input  wire        clk,
    input  wire [17:0] data,
    input  wire [8:0]  address,
    input  wire        write,
    output wire [35:0] result
);

    reg [17:0] memory [0:511];
    reg [17:0] data_q;
    reg [8:0]  address_q;
    reg        write_q;
    reg [17:0] read_q;
    reg [35:0] product_q;
    reg [23:0] sum_q;
    reg [17:0] fall_q;

    always @(posedge clk) begin
        data_q    <= data;
        address_q <= address;
        write_q   <= write;
        if (write_q)
            memory[address_q] <= data_q;
        read_q    <= memory[address_q];
        product_q <= read_q * data_q;
        sum_q     <= sum_q + {product_q[35:30], read_q};
    end

    always @(negedge clk) fall_q <= sum_q[17:0] ^ read_q;

    assign result = product_q ^ {sum_q[23:18], fall_q, 12'd0};

endmodule
