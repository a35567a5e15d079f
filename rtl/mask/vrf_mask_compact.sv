// Compare bits to mask bits by element width
module vrf_mask_compact (
    input  logic [1:0]  ew,
    input  logic [63:0] bits,
    output logic [63:0] mask
);

    // Element i reports its compare at its lowest byte, i * w/8.
    always_comb begin
        mask = '0;
        case (ew)
            2'd0: begin
                mask = bits;
            end
            2'd1: begin
                for (int i = 0; i < 32; i++) begin
                    mask[i] = bits[2*i];
                end
            end
            2'd2: begin
                for (int i = 0; i < 16; i++) begin
                    mask[i] = bits[4*i];
                end
            end
            default: begin
                for (int i = 0; i < 8; i++) begin
                    mask[i] = bits[8*i];
                end
            end
        endcase
    end

endmodule
