// Slice's control crossing and injection logic
module harness (
    input        clk,
    input        ring_clk,
    input        rst_n,
    input        ring_rst_n,
    input [15:0] control,
    input [15:0] other_control,
    input [3:0]  rd_en,
    input [19:0] rd_row,
    input        store_hit
);

    // reset tree and clocks of slice 0
    wire [4:0] rst_n_tree;
    wire [4:0] hs_rst_n_tree;
    wire [4:0] ring_rst_n_tree;
    wire [4:0] ring_hs_rst_n_tree;
    wire       clk_rise;
    wire       ring_rise;
    reg        rst_n_q;
    reg        ring_hs_rst_n_q;

    cluster_env u_env (.*);

    always @(posedge clk) begin
        rst_n_q <= rst_n_tree[0];
    end

    always @(posedge ring_clk) begin
        ring_hs_rst_n_q <= ring_hs_rst_n_tree[0];
    end

    // The control copy feeds only the injection logic, and the loaded flag
    // only the top's AND of all six, for which another node with the same
    // clocks and resets stands in.
    wire [15:0] gold_ctrl;
    wire [15:0] gate_ctrl;
    wire        gold_loaded;
    wire        gate_loaded;
    wire        other_loaded;

    gold u_gold (
        .src_clk    (ring_clk),
        .src_rst_n  (ring_hs_rst_n_q),
        .src_data   (control),
        .dst_clk    (clk),
        .dst_rst_n  (rst_n_q),
        .dst_data   (gold_ctrl),
        .dst_loaded (gold_loaded)
    );

    gate u_gate (
        .src_clk    (ring_clk),
        .src_rst_n  (ring_hs_rst_n_q),
        .src_data   (control),
        .dst_clk    (clk),
        .dst_rst_n  (rst_n_q),
        .dst_data   (gate_ctrl),
        .dst_loaded (gate_loaded)
    );

    other u_other (
        .src_clk    (ring_clk),
        .src_rst_n  (ring_hs_rst_n_q),
        .src_data   (other_control),
        .dst_clk    (clk),
        .dst_rst_n  (rst_n_q),
        .dst_data   (),
        .dst_loaded (other_loaded)
    );

    // Injection logic behind each copy. The register file fires a stored
    // injection on some write of its tag, left free here.
    wire       gold_flip;
    wire [1:0] gold_flip_bank;
    wire [3:0] gold_flip_byte;
    wire       gold_armed;
    wire [3:0] gold_byte;
    wire [6:0] gold_tag;
    wire       gate_flip;
    wire [1:0] gate_flip_bank;
    wire [3:0] gate_flip_byte;
    wire       gate_armed;
    wire [3:0] gate_byte;
    wire [6:0] gate_tag;

    vrf_slice_inject u_gold_inject (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .ctrl_toggle (gold_ctrl[15]),
        .ctrl_mode   (gold_ctrl[1:0]),
        .ctrl_byte   (gold_ctrl[5:2]),
        .ctrl_tag    (gold_ctrl[12:6]),
        .ctrl_loaded (gold_loaded),
        .rd_en       (rd_en),
        .rd_row      (rd_row),
        .store_fired (gold_armed && store_hit),
        .flip_valid  (gold_flip),
        .flip_bank   (gold_flip_bank),
        .flip_byte   (gold_flip_byte),
        .store_armed (gold_armed),
        .inject_byte (gold_byte),
        .inject_tag  (gold_tag)
    );

    vrf_slice_inject u_gate_inject (
        .clk         (clk),
        .rst_n       (rst_n_q),
        .ctrl_toggle (gate_ctrl[15]),
        .ctrl_mode   (gate_ctrl[1:0]),
        .ctrl_byte   (gate_ctrl[5:2]),
        .ctrl_tag    (gate_ctrl[12:6]),
        .ctrl_loaded (gate_loaded),
        .rd_en       (rd_en),
        .rd_row      (rd_row),
        .store_fired (gate_armed && store_hit),
        .flip_valid  (gate_flip),
        .flip_bank   (gate_flip_bank),
        .flip_byte   (gate_flip_byte),
        .store_armed (gate_armed),
        .inject_byte (gate_byte),
        .inject_tag  (gate_tag)
    );

    // Whether a ring write that reaches the slice while the core is in reset,
    // or before iss_ready first rises after it, arms an injection is not
    // defined, so ring writes come only while the core reset pin has been
    // high for 41 cycles and the other node's copy is loaded.
    reg [15:0] control_q;
    reg [15:0] other_q;
    reg [5:0]  running;

    always @($global_clock) begin
        control_q <= control;
        other_q <= other_control;
        if (!rst_n) begin
            running <= 6'd0;
        end else if (clk_rise && running != 6'd63) begin
            running <= running + 6'd1;
        end
    end

    always @* begin
        if (!ring_rise) begin
            assume (control == control_q && other_control == other_q);
        end
        if (!(running >= 6'd41 && other_loaded && rst_n)) begin
            assume (control == control_q);
        end
    end

    // iss_ready stays low for 41 cycles after a core reset
    always @* begin
        if (running >= 6'd41) begin
            assert ((gold_loaded && other_loaded) == (gate_loaded && other_loaded));
        end
        assert (gold_flip == gate_flip);
        if (gold_flip) begin
            assert (gold_flip_bank == gate_flip_bank && gold_flip_byte == gate_flip_byte);
        end
        assert (gold_armed == gate_armed);
        if (gold_armed) begin
            assert (gold_byte == gate_byte && gold_tag == gate_tag);
        end
    end

endmodule
