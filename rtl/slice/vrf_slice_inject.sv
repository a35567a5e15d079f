// Parity error injection of a slice. Every ring write toggles bit 15 of the
// control register, so a change of that bit in the core copy arms one
// injection of the mode in bits 1:0. The first load of the copy after a core
// reset only takes the bit as reference, so an injection armed before the
// reset is not armed again by the reload.
module vrf_slice_inject (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ctrl_toggle,
    input  logic [1:0]  ctrl_mode,
    input  logic [3:0]  ctrl_byte,
    input  logic [6:0]  ctrl_tag,
    input  logic        ctrl_loaded,
    input  logic [3:0]  rd_en,
    input  logic [19:0] rd_row,
    input  logic        store_fired,
    output logic        flip_valid,
    output logic [1:0]  flip_bank,
    output logic [3:0]  flip_byte,
    output logic        store_armed,
    output logic [3:0]  inject_byte,
    output logic [6:0]  inject_tag
);

    localparam logic [1:0] MODE_READ = 2'd1;
    localparam logic [1:0] MODE_STORE = 2'd2;

    logic       seen;
    logic       toggle;
    logic       ring_write;
    logic       read_armed;
    logic [1:0] tag_bank;
    logic       read_fired;

    assign inject_byte = ctrl_byte;
    assign inject_tag = ctrl_tag;
    assign tag_bank = inject_tag[1:0];

    // arming
    assign ring_write = ctrl_loaded && seen && ctrl_toggle != toggle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seen <= 1'b0;
            toggle <= 1'b0;
        end else if (ctrl_loaded) begin
            seen <= 1'b1;
            toggle <= ctrl_toggle;
        end
    end

    // read path: fires on the next macro read of the tag's row
    assign read_fired = read_armed && rd_en[tag_bank] && rd_row[5 * tag_bank +: 5] == inject_tag[6:2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_armed <= 1'b0;
            store_armed <= 1'b0;
            flip_valid <= 1'b0;
        end else begin
            if (ring_write) begin
                read_armed <= ctrl_mode == MODE_READ;
                store_armed <= ctrl_mode == MODE_STORE;
            end else begin
                read_armed <= read_armed && !read_fired;
                store_armed <= store_armed && !store_fired;
            end
            flip_valid <= read_fired;
        end
    end

    always_ff @(posedge clk) begin
        flip_bank <= tag_bank;
        flip_byte <= inject_byte;
    end

endmodule
