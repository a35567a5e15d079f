// Nine-entry load FIFO and the load write register of a slice. A word is
// pushed when its notice is registered and popped nine cycles later, so at
// most nine words wait and a push and a pop can meet in one cycle. The
// pointers are one-hot, which makes the pop a plain AND-OR.
module vrf_slice_load (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         take,
    input  logic [127:0] take_data,
    input  logic         write,
    input  logic [6:0]   write_tag,
    output logic         write_valid,
    output logic [6:0]   write_vd,
    output logic [127:0] write_data
);

    localparam int DEPTH = 9;

    logic [DEPTH-1:0]         push_at;
    logic [DEPTH-1:0]         pop_at;
    logic [DEPTH-1:0][127:0]  entry;
    logic [127:0]             head;
    logic                     write_gclk;

    // pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push_at <= DEPTH'(1);
            pop_at <= DEPTH'(1);
        end else begin
            if (take) begin
                push_at <= {push_at[DEPTH-2:0], push_at[DEPTH-1]};
            end
            if (write) begin
                pop_at <= {pop_at[DEPTH-2:0], pop_at[DEPTH-1]};
            end
        end
    end

    // entries, one clock gate each
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic         gclk;
        logic [127:0] value;

        vrf_cg u_cg (
            .clk     (clk),
            .en      (take && push_at[i]),
            .scan_en (scan_en),
            .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
            value <= take_data;
        end

        assign entry[i] = value;
    end

    always_comb begin
        head = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head = head | (entry[i] & {128{pop_at[i]}});
        end
    end

    // load write register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= write;
        end
    end

    vrf_cg u_write_cg (
        .clk     (clk),
        .en      (write),
        .scan_en (scan_en),
        .gclk    (write_gclk)
    );

    always_ff @(posedge write_gclk) begin
        write_vd <= write_tag;
        write_data <= head;
    end

endmodule
