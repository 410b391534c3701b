// Reset input register and the memory sweep that runs after every reset
module wred_sweep (
    input  logic       clk,
    input  logic       rst_n,
    output logic       reset,
    output logic       sweeping,
    output logic [7:0] sweep_index,
    output logic       intake_hold
);

    // Reset input register
    logic reset_n_p0;

    always_ff @(posedge clk) begin
        reset_n_p0 <= rst_n;
    end

    assign reset = ~reset_n_p0;

    // Sweep counter
    // Every memory gets one write per index, the curve tables directly and the state banks
    // through their write-back registers, so the last bank write lands a cycle after the count.
    always_ff @(posedge clk) begin
        if (reset) begin
            sweeping <= 1'b1;
            sweep_index <= 8'd0;
        end else if (sweeping) begin
            sweeping <= sweep_index != 8'hFF;
            sweep_index <= sweep_index + 8'd1;
        end
    end

    // Hold falls once the last bank write is in
    always_ff @(posedge clk) begin
        if (reset) begin
            intake_hold <= 1'b1;
        end else begin
            intake_hold <= sweeping;
        end
    end

endmodule
