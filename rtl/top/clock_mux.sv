// Clock selection between the core clock and the scan shift clock

module clock_mux (
    input  logic functional_clock,
    input  logic scan_clock,
    input  logic test_mode,
    output logic clock
);

    logic functional_select;

    // We instantiate the kit cells so that the clock passes through one known AND-OR cell. The
    // select is a static pin (test_mode never changes while either clock runs), so the cell cannot
    // glitch and no synchronizing mux is needed.
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (test_mode),
        .Y (functional_select)
    );

    AO22x2_ASAP7_75t_R u_clock_cell (
        .A1 (functional_clock),
        .A2 (functional_select),
        .B1 (scan_clock),
        .B2 (test_mode),
        .Y  (clock)
    );

endmodule
