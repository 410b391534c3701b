// Decision FIFO of one pipe: a circular store and the output register at the pins
//
// The 19 words of the store and the output register hold the pipe's 20 decisions. A decision
// written at one edge can reach the output register at the next, which is the last cycle of the
// pipe's latency. Both ends of the store are selected by rotating one-hot registers, so the read
// multiplexer is a plain AND-OR with no decoder in front of it.

module decision_fifo (
    input  logic        clock,
    input  logic        scan_enable,
    input  logic        west_rst_n,
    input  logic        edge_rst_n,
    input  logic        write_valid,
    input  logic [18:0] write_data,
    output logic        decision_valid,
    output logic [18:0] decision_data,
    input  logic        decision_ready
);

    localparam int STORE_DEPTH = 19;

    logic [18:0]            store [STORE_DEPTH];
    logic [STORE_DEPTH-1:0] write_select;
    logic [STORE_DEPTH-1:0] read_select;
    logic [4:0]             count;
    logic [4:0]             count_up;
    logic [4:0]             count_down;
    (* keep *) logic [4:0]  count_kept;
    (* keep *) logic [4:0]  count_taken;
    logic                   load;
    logic [18:0]            head;

    assign load = count != 5'd0 && (!decision_valid || decision_ready);

    // Store, one clock gate per word
    for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : gen_entry
        logic        entry_clock;
        logic [18:0] word;

        clock_gate u_clock_gate (
            .clk         (clock),
            .enable      (write_valid && write_select[entry]),
            .scan_enable (scan_enable),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            word <= write_data;
        end

        assign store[entry] = word;
    end

    always_comb begin
        head = '0;
        for (int entry = 0; entry < STORE_DEPTH; entry++) begin
            if (read_select[entry]) begin
                head = head | store[entry];
            end
        end
    end

    // Count after this edge, for either value of load. Only load depends on decision_ready at
    // the pin, so it comes last and selects between two sums of registered values. The two sums
    // are kept as nets, because the mapper sees no input delay and would otherwise fold load back
    // into the adder.
    assign count_up = count + 5'd1;
    assign count_down = count - 5'd1;
    assign count_kept = write_valid ? count_up : count;
    assign count_taken = write_valid ? count : count_down;

    // Selects and count
    always_ff @(posedge clock) begin
        if (!edge_rst_n) begin
            write_select <= STORE_DEPTH'(1);
            read_select <= STORE_DEPTH'(1);
            count <= 5'd0;
        end else begin
            if (write_valid) begin
                write_select <= {write_select[STORE_DEPTH-2:0], write_select[STORE_DEPTH-1]};
            end
            if (load) begin
                read_select <= {read_select[STORE_DEPTH-2:0], read_select[STORE_DEPTH-1]};
            end
            count <= load ? count_taken : count_kept;
        end
    end

    // Output register
    always_ff @(posedge clock) begin
        decision_valid <= west_rst_n && edge_rst_n && (load || (decision_valid && !decision_ready));
        if (load) begin
            decision_data <= head;
        end
    end

endmodule
