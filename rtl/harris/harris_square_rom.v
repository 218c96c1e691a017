// ============================================================================
// harris_square_rom.v
// Two-port table of u*u >> 4
// ============================================================================

module harris_square_rom (
    input  wire        clk,
    input  wire        en,
    input  wire [9:0]  addr_a,
    input  wire [9:0]  addr_b,
    output reg  [15:0] data_a,
    output reg  [15:0] data_b
);

    reg [15:0] table_rom [0:1023];

    integer i;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [19:0] square;
    /* verilator lint_on UNUSEDSIGNAL */
    initial begin
        for (i = 0; i < 1024; i = i + 1) begin
            square       = i[9:0] * i[9:0];
            table_rom[i] = square[19:4];
        end
    end

    always @(posedge clk) begin
        if (en)
            data_a <= table_rom[addr_a];
    end

    always @(posedge clk) begin
        if (en)
            data_b <= table_rom[addr_b];
    end

endmodule
