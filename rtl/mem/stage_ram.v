// ============================================================================
// stage_ram.v
// Pyramid row staging memory, 512 x 32
// ============================================================================

module stage_ram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output reg  [31:0] read_data
);

    // A slot is never filled while it drains, so a read never meets a write
    // of its own address, and no collision logic is needed around the EBR.
    (* no_rw_check *)
    reg [31:0] memory [0:511];

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_enable)
            read_data <= memory[read_address];
    end

endmodule
