// Register file of a slice: four banks of four macros, with the write pin
// muxes for the op write from S5, the load write register and the zero fill
// after reset. Macro m of a bank holds bytes 4m to 4m+3, and column 4k+j
// holds bit k of its byte j (bit 8 is the odd parity bit), so neighbouring
// columns always belong to different bytes.
module vrf_slice_regfile (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [3:0]          rd_en,
    input  logic [19:0]         rd_row,
    output logic [3:0][127:0]   rd_data,
    output logic [3:0][15:0]    rd_parity,
    input  logic [15:0]         op_be,
    input  logic [6:0]          op_vd,
    input  logic [127:0]        op_data,
    input  logic                load_valid,
    input  logic [6:0]          load_vd,
    input  logic [127:0]        load_data,
    input  logic                inject_armed,
    input  logic [3:0]          inject_byte,
    input  logic [6:0]          inject_tag,
    output logic                inject_fired
);

    logic        init_active;
    logic [4:0]  init_row;
    logic        init_write;
    logic        op_inject;
    logic        load_inject;
    logic [15:0] inject_at;
    logic [15:0] op_parity;
    logic [15:0] load_parity;

    // Zero fill after reset, one row of every macro per cycle. Zero data
    // with odd parity stores a parity bit of 1.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_row <= '0;
        end else if (init_active) begin
            init_active <= init_row != 5'd31;
            init_row <= init_row + 5'd1;
        end
    end

    assign init_write = init_active && rst_n;

    // stored-error injection, once, on the next write that enables the byte
    assign inject_at = 16'b1 << inject_byte;
    assign op_inject = inject_armed && op_vd == inject_tag && |(op_be & inject_at);
    assign load_inject = inject_armed && load_valid && load_vd == inject_tag;
    assign inject_fired = op_inject || load_inject;

    for (genvar j = 0; j < 16; j++) begin : g_parity
        assign op_parity[j] = !(^op_data[8 * j +: 8]) ^ (op_inject && inject_at[j]);
        assign load_parity[j] = !(^load_data[8 * j +: 8]) ^ (load_inject && inject_at[j]);
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic         load_sel;
        logic         op_sel;
        logic [15:0]  write_be;
        logic [127:0] write_data;
        logic [15:0]  write_parity;
        logic [4:0]   write_row;

        // write pin mux; loads and ops never share a bank at one edge
        assign load_sel = load_valid && load_vd[1:0] == 2'(b) && !init_active;
        assign op_sel = op_vd[1:0] == 2'(b) && !init_active;
        assign write_be = {16{init_write || load_sel}} | (op_be & {16{op_sel}});
        assign write_data = load_sel ? load_data : op_data & {128{!init_active}};
        assign write_parity = load_sel ? load_parity : op_parity | {16{init_active}};

        assign write_row = load_sel ? load_vd[6:2] : op_sel && |op_be ? op_vd[6:2] : init_row;

        for (genvar m = 0; m < 4; m++) begin : g_macro
            logic [45:0] wdata;
            logic [45:0] wmask;
            // verilator lint_off UNUSEDSIGNAL
            logic [45:0] rdata;
            // verilator lint_on UNUSEDSIGNAL

            // byte interleave; columns 36 to 45 stay unused
            for (genvar j = 0; j < 4; j++) begin : g_column
                for (genvar k = 0; k < 8; k++) begin : g_bit
                    assign wdata[4 * k + j] = write_data[8 * (4 * m + j) + k];
                    assign wmask[4 * k + j] = write_be[4 * m + j];
                    assign rd_data[b][8 * (4 * m + j) + k] = rdata[4 * k + j];
                end
                assign wdata[32 + j] = write_parity[4 * m + j];
                assign wmask[32 + j] = write_be[4 * m + j];
                assign rd_parity[b][4 * m + j] = rdata[32 + j];
            end

            assign wdata[45:36] = '0;
            assign wmask[45:36] = '0;

            vrf_sram u_sram (
                .clk   (clk),
                .ren   (rd_en[b]),
                .raddr (rd_row[5 * b +: 5]),
                .rdata (rdata),
                .wen   (|write_be[4 * m +: 4]),
                .waddr (write_row),
                .wdata (wdata),
                .wmask (wmask)
            );
        end
    end

endmodule
