// Completion and scalar output registers, and the count of killed ops
module vrf_retire (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        done_valid,
    input  logic        done_scalar,
    input  logic [7:0]  done_rob,
    input  logic [6:0]  done_sdst,
    input  logic        done_kill,
    input  logic [63:0] scl_value,
    output logic        cmp_valid,
    output logic [7:0]  cmp_rob,
    output logic        cmp_retry,
    output logic        scl_valid,
    output logic [71:0] scl_data,
    output logic [15:0] killed
);

    logic        scalar_write;
    logic [70:0] scalar_word;

    assign scalar_write = done_valid && done_scalar && !done_kill;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmp_valid <= 1'b0;
            cmp_retry <= 1'b0;
            cmp_rob <= 8'd0;
            scl_valid <= 1'b0;
            scalar_word <= '0;
        end else begin
            cmp_valid <= done_valid;
            cmp_retry <= done_valid && done_kill;
            if (done_valid) begin
                cmp_rob <= done_rob;
            end
            scl_valid <= scalar_write;
            if (scalar_write) begin
                scalar_word <= {done_sdst, scl_value};
            end
        end
    end

    assign scl_data = {1'b0, scalar_word};

    // status of node 0: completions with cmp_retry, saturating
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            killed <= 16'd0;
        end else if (cmp_valid && cmp_retry && killed != 16'hffff) begin
            killed <= killed + 16'd1;
        end
    end

endmodule
