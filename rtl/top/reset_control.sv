// West-edge reset registers and the hold of the top's edge logic
//
// The pin is registered once at the west edge, and that copy feeds the partitions' reset pipeline.
// The edge logic enters reset at the first low sample of the pin and stays there for HOLD_CYCLES
// more cycles, which outlasts the partition's fixed latency. So a decision of an event that reached
// a partition before the reset is dropped at the channel registers, even after one low sample.

module reset_control (
    input  logic clock,
    input  logic rst_n,
    output logic west_rst_n,
    output logic edge_rst_n
);

    // An event sent to a partition in the cycle of the reset edge leaves it nine cycles later
    localparam int HOLD_CYCLES = 9;

    logic [3:0] hold_count;

    always_ff @(posedge clock) begin
        west_rst_n <= rst_n;
    end

    // Hold counter
    always_ff @(posedge clock) begin
        if (!rst_n) begin
            hold_count <= 4'(HOLD_CYCLES);
        end else if (hold_count != 4'd0) begin
            hold_count <= hold_count - 4'd1;
        end
    end

    always_ff @(posedge clock) begin
        edge_rst_n <= rst_n && hold_count == 4'd0;
    end

endmodule
