// One operand slot of a slice. Each byte comes from the lowest write-pipeline
// offset whose hit bit and byte enable are both set, or else from the SRAM
// bank that the slot reads, with its odd parity checked. The selects come
// from registers only, so the late SRAM data passes just the bank mux, the
// parity tree and the byte mux, and the EX result of offset 0 just one AND-OR
// and the byte mux.
module vrf_slice_operand (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                capture,
    input  logic [1:0]          bank,
    input  logic [6:0]          hit,
    input  logic                flip_valid,
    input  logic [1:0]          flip_bank,
    input  logic [3:0]          flip_byte,
    input  logic [3:0][127:0]   sram_data,
    input  logic [3:0][15:0]    sram_parity,
    input  logic [6:0][15:0]    offset_be,
    input  logic [6:0][127:0]   offset_data,
    output logic [127:0]        value,
    output logic                error
);

    logic         capture_q;
    logic [1:0]   bank_q;
    logic [6:0]   hit_q;
    logic [3:0]   bank_sel;
    logic [15:0]  from_sram;
    logic [15:0]  byte_error;
    logic [127:0] value_next;
    logic         gclk;

    // commands arrive in RA and act in RD
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_q <= 1'b0;
        end else begin
            capture_q <= capture;
        end
    end

    always_ff @(posedge clk) begin
        bank_q <= bank;
        hit_q <= hit;
    end

    assign bank_sel = 4'b0001 << bank_q;

    for (genvar j = 0; j < 16; j++) begin : g_byte
        logic [6:0]      want;
        logic [6:0]      take;
        logic [6:0][7:0] offset_byte;
        logic [3:0][8:0] bank_byte;
        logic [8:0]      sram_byte;
        logic [7:0]      bypass_byte;
        logic            flip;

        // bypass priority, youngest write first
        for (genvar o = 0; o < 7; o++) begin : g_offset
            assign want[o] = hit_q[o] && offset_be[o][j];
            if (o == 0) begin : g_first
                assign take[o] = want[o];
            end else begin : g_next
                assign take[o] = want[o] && !(|want[o - 1:0]);
            end
            assign offset_byte[o] = offset_data[o][8 * j +: 8] & {8{take[o]}};
        end

        assign from_sram[j] = !(|want);

        always_comb begin
            bypass_byte = '0;
            for (int o = 0; o < 7; o++) begin
                bypass_byte = bypass_byte | offset_byte[o];
            end
        end

        // SRAM byte with its parity bit, from the slot's bank
        for (genvar b = 0; b < 4; b++) begin : g_bank
            assign bank_byte[b] = {sram_parity[b][j], sram_data[b][8 * j +: 8]} & {9{bank_sel[b]}};
        end

        always_comb begin
            sram_byte = '0;
            for (int b = 0; b < 4; b++) begin
                sram_byte = sram_byte | bank_byte[b];
            end
        end

        // a read-path injection inverts the stored parity bit
        assign flip = flip_valid && flip_bank == bank_q && flip_byte == 4'(j);
        assign byte_error[j] = from_sram[j] && !(^{sram_byte, flip});

        assign value_next[8 * j +: 8] = from_sram[j] ? sram_byte[7:0] : bypass_byte;
    end

    // operand register, clocked only when the slot captures
    vrf_cg u_cg (
        .clk     (clk),
        .en      (capture_q),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
        value <= value_next;
        error <= |byte_error;
    end

endmodule
