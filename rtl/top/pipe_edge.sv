// Edge pipeline of one pipe and the top-side registers of its partition
//
// Events pass a pin register and a channel register on their way to the partition, and decisions
// pass a channel register and the decision FIFO on their way back, so the path never stalls. The
// ready register gives credit only while every event in flight still has a FIFO entry waiting for
// it, which lets the queue manager hold decision_ready low without losing a decision.

module pipe_edge (
    input  logic        clock,
    input  logic        scan_enable,
    // The pin serves only the assertions, and every register takes its reset from west_rst_n
    input  logic        rst_n,
    input  logic        west_rst_n,
    input  logic        edge_rst_n,

    // Queue manager
    input  logic        event_valid,
    input  logic [55:0] event_data,
    output logic        event_ready,
    output logic        decision_valid,
    output logic [18:0] decision_data,
    input  logic        decision_ready,

    // Configuration decoder
    output logic        pin_valid,
    output logic [55:0] pin_data,
    input  logic        intake_drop,
    input  logic        ready_block,
    input  logic        request_valid,
    input  logic [50:0] request_data,
    output logic        response_valid,
    output logic [16:0] response_data,
    input  logic        inject_valid,
    input  logic [18:0] inject_data,

    // Partition
    output logic        partition_rst_n,
    output logic        partition_event_valid,
    output logic [55:0] partition_event_data,
    input  logic        partition_intake_hold,
    input  logic        partition_decision_valid,
    input  logic [18:0] partition_decision_data,
    output logic        partition_request_valid,
    output logic [50:0] partition_request_data,
    input  logic        partition_response_valid,
    input  logic [16:0] partition_response_data
);

    // Decisions that the FIFO holds, its output register included
    localparam logic [4:0] CREDITS = 5'd20;

    logic        hold;
    logic        accept;
    logic        release_entry;
    logic [4:0]  outstanding;
    logic [4:0]  outstanding_up;
    logic [4:0]  outstanding_down;
    logic [4:0]  outstanding_next;
    logic        credit_same;
    logic        credit_up;
    logic        credit_down;
    logic        credit;
    logic        return_valid;
    logic [18:0] return_data;
    logic        write_valid;
    logic [18:0] write_data;

    // Pin and channel registers towards the partition
    always_ff @(posedge clock) begin
        pin_valid <= event_valid && event_ready;
        pin_data <= event_data;
    end

    always_ff @(posedge clock) begin
        partition_event_valid <= edge_rst_n && pin_valid && !intake_drop;
        partition_event_data <= pin_data;
        partition_request_valid <= edge_rst_n && request_valid;
        partition_request_data <= request_data;
        partition_rst_n <= west_rst_n;
    end

    // Channel registers from the partition
    always_ff @(posedge clock) begin
        return_valid <= edge_rst_n && partition_decision_valid;
        return_data <= partition_decision_data;
        response_valid <= edge_rst_n && partition_response_valid;
        response_data <= partition_response_data;
    end

    // The top-side copy of intake_hold resets to 1 like the partition's own
    always_ff @(posedge clock) begin
        if (!edge_rst_n) begin
            hold <= 1'b1;
        end else begin
            hold <= partition_intake_hold;
        end
    end

    // Credits. The sums and their limits are formed from the register alone, so that the
    // handshakes at the pins only select among them.
    assign accept = event_valid && event_ready;
    assign release_entry = decision_valid && decision_ready;
    assign outstanding_up = outstanding + 5'd1;
    assign outstanding_down = outstanding - 5'd1;
    assign credit_same = outstanding < CREDITS;
    assign credit_up = outstanding_up < CREDITS;
    assign credit_down = outstanding_down < CREDITS;

    always_comb begin
        if (accept == release_entry) begin
            outstanding_next = outstanding;
            credit = credit_same;
        end else if (accept) begin
            outstanding_next = outstanding_up;
            credit = credit_up;
        end else begin
            outstanding_next = outstanding_down;
            credit = credit_down;
        end
    end

    always_ff @(posedge clock) begin
        if (!edge_rst_n) begin
            outstanding <= 5'd0;
        end else begin
            outstanding <= outstanding_next;
        end
    end

    // The count includes this edge's transfers, so twenty credits keep the pipe at full rate for
    // any latency up to the 18-cycle bound.
    always_ff @(posedge clock) begin
        event_ready <= west_rst_n && edge_rst_n && !hold && !ready_block && credit;
    end

    // No event transfer at an edge where the edge logic is in reset. Like the check below, it is off
    // while the pin is low, since registers may still hold their random start.
    assert property (@(posedge clock) disable iff (!rst_n) !(event_valid && event_ready && !edge_rst_n));

    // Decision FIFO
    assign write_valid = return_valid || inject_valid;
    assign write_data = inject_valid ? inject_data : return_data;

    // A response takes the place of a slot that pipe 0 left empty. Registers start at random
    // before the first reset, so the check waits until the edge logic has left reset.
    assert property (@(posedge clock) disable iff (!rst_n || !edge_rst_n) !(return_valid && inject_valid));

    decision_fifo u_decision_fifo (
        .clock          (clock),
        .scan_enable    (scan_enable),
        .west_rst_n     (west_rst_n),
        .edge_rst_n     (edge_rst_n),
        .write_valid    (write_valid),
        .write_data     (write_data),
        .decision_valid (decision_valid),
        .decision_data  (decision_data),
        .decision_ready (decision_ready)
    );

endmodule
