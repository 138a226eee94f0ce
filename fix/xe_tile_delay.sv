// Simulation model of the hardened tile for the ring reset test: the tile's RTL, compiled as
// xe_tile_core, with its ring_update pass-through delayed by RING_UPDATE_DELAY_NS, the share of the
// ring period that the tile's constraints allow it (5% of 40 ns). Nothing else of the tile changes.
`ifndef RING_UPDATE_DELAY_NS
`define RING_UPDATE_DELAY_NS 2.0
`endif
module xe_tile #(
    parameter int BASELINES_PER_TILE = 9
) (
    input  logic [83:0] bus_in,
    input  logic        ring_in,
    input  logic        ring_shift_in,
    input  logic        ring_update_in,
    output logic [83:0] bus_out,
    output logic        ring_out,
    output logic        ring_shift_out,
    output logic        ring_update_out,
    input  logic        clk,
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,
    input  logic        dump_shift,
    output logic [35:0] dump_usb,
    output logic [35:0] dump_lsb,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [4:0]  scan_in,
    output logic [4:0]  scan_out
);

    logic update_through;

    xe_tile_core #(.BASELINES_PER_TILE(BASELINES_PER_TILE)) u_core (
        .bus_in          (bus_in),
        .ring_in         (ring_in),
        .ring_shift_in   (ring_shift_in),
        .ring_update_in  (ring_update_in),
        .bus_out         (bus_out),
        .ring_out        (ring_out),
        .ring_shift_out  (ring_shift_out),
        .ring_update_out (update_through),
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .dump_shift      (dump_shift),
        .dump_usb        (dump_usb),
        .dump_lsb        (dump_lsb),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    assign #(`RING_UPDATE_DELAY_NS) ring_update_out = update_through;

endmodule
