// Write pipeline S1 to S6 of a slice. S3 takes the permute result in place
// of the ALU result and drops the byte enables of a killed op, so S3 to S6
// never write or forward a killed result. S5 drives the macros' write pins
// and S6 only serves the bypass.
module vrf_slice_pipe (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                live,
    input  logic                permute,
    input  logic [15:0]         be,
    input  logic [6:0]          vd,
    input  logic [127:0]        result,
    input  logic                kill,
    input  logic [127:0]        perm_res,
    output logic [6:1][15:0]    stage_be,
    output logic [6:1][127:0]   stage_data,
    output logic [6:0]          write_vd
);

    logic [6:1] stage_live;
    logic [2:1] stage_permute;
    logic [6:0] stage_vd [1:5];
    logic [6:1] load;
    logic [127:0] load_data [1:6];

    // byte enables, kill and permute flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_live <= '0;
            stage_permute <= '0;
            stage_be <= '0;
        end else begin
            stage_live[1] <= live;
            stage_permute[1] <= live && permute;
            stage_be[1] <= be;
            stage_live[2] <= stage_live[1];
            stage_permute[2] <= stage_permute[1];
            stage_be[2] <= stage_be[1];
            stage_live[3] <= stage_live[2] && !kill;
            stage_be[3] <= kill ? '0 : stage_be[2];
            for (int s = 4; s <= 6; s++) begin
                stage_live[s] <= stage_live[s - 1];
                stage_be[s] <= stage_be[s - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        stage_vd[1] <= vd;
        for (int s = 2; s <= 5; s++) begin
            stage_vd[s] <= stage_vd[s - 1];
        end
    end

    assign write_vd = stage_vd[5];

    // Result registers. S1 and S2 of a permute stay idle, because its data
    // only enters at S3.
    assign load[1] = live && !permute;
    assign load[2] = stage_live[1] && !stage_permute[1];
    assign load[3] = stage_live[2] && !kill;
    assign load[4] = stage_live[3];
    assign load[5] = stage_live[4];
    assign load[6] = stage_live[5];

    assign load_data[1] = result;
    assign load_data[2] = stage_data[1];
    assign load_data[3] = stage_permute[2] ? perm_res : stage_data[2];
    assign load_data[4] = stage_data[3];
    assign load_data[5] = stage_data[4];
    assign load_data[6] = stage_data[5];

    for (genvar s = 1; s <= 6; s++) begin : g_stage
        logic         gclk;
        logic [127:0] value;

        vrf_cg u_cg (
            .clk     (clk),
            .en      (load[s]),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            value <= load_data[s];
        end

        assign stage_data[s] = value;
    end

endmodule
