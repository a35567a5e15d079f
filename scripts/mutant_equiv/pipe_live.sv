// Slice write pipeline, compared where the cluster reads it
module harness (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         live,
    input         permute,
    input [15:0]  be,
    input [6:0]   vd,
    input [127:0] result,
    input         kill,
    input [127:0] perm_res
);

    wire [6:1][15:0]  gold_be;
    wire [6:1][15:0]  gate_be;
    wire [6:1][127:0] gold_data;
    wire [6:1][127:0] gate_data;
    wire [6:0]        gold_vd;
    wire [6:0]        gate_vd;
    reg [6:1]         live_shadow;
    reg [2:1]         permute_shadow;
    wire [6:1]        readable;

    gold u_gold (
        .stage_be   (gold_be),
        .stage_data (gold_data),
        .write_vd   (gold_vd),
        .*
    );

    gate u_gate (
        .stage_be   (gate_be),
        .stage_data (gate_data),
        .write_vd   (gate_vd),
        .*
    );

    // The slice drives be as be_ex & {16{live_ex}}.
    always @* begin
        assume (live || be == 16'h0000);
    end

    // liveness shadow, as in the original
    always @(posedge clk) begin
        if (!rst_n) begin
            live_shadow <= 6'b000000;
            permute_shadow <= 2'b00;
        end else begin
            live_shadow <= {live_shadow[5:3], live_shadow[2] && !kill, live_shadow[1], live};
            permute_shadow <= {permute_shadow[1], live && permute};
        end
    end

    // A permute has no data in S1 and S2, and the scheduler holds back every
    // read that would bypass from there.
    assign readable = live_shadow & {4'b1111, ~permute_shadow};

    // Byte enables gate both the bypass and the write pins, so a stage whose
    // enables are set must hold a live op.
    always @* begin
        assert (gold_be == gate_be);
        assert (gold_vd == gate_vd);
        for (integer s = 1; s <= 6; s = s + 1) begin
            assert (gold_be[s] == 16'h0000 || live_shadow[s]);
            if (readable[s]) begin
                assert (gold_data[s] == gate_data[s]);
            end
        end
    end

endmodule
