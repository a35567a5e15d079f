// Byte enables from the predicate, registered for the slices
module vrf_mask_byte_enable (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        valid,
    input  logic        predicated,
    input  logic [1:0]  ew,
    input  logic [63:0] predicate,
    output logic [63:0] be
);

    logic [63:0] expanded;
    logic [63:0] be_next;
    logic        gclk;

    // byte b follows element b / (w/8)
    always_comb begin
        for (int b = 0; b < 64; b++) begin
            case (ew)
                2'd0: expanded[b] = predicate[b];
                2'd1: expanded[b] = predicate[b/2];
                2'd2: expanded[b] = predicate[b/4];
                default: expanded[b] = predicate[b/8];
            endcase
        end
    end

    assign be_next = predicated ? expanded : '1;

    vrf_cg u_cg (
        .clk     (clk),
        .en      (valid),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
        be <= be_next;
    end

endmodule
