// Configuration packet decoder on pipe 0
//
// A configuration packet accepted on pipe 0 is removed from that pipe's stream. While it sits
// in the pin register it lowers the ready register of the pipe that it names, which leaves that
// pipe's slot two edges after the packet's empty. The operation passes two request registers so
// that it reaches the partition together with that empty slot. The response returns on the
// partition's response channel and is written into pipe 0's FIFO in the place of that slot's
// decision. Pipe 0 stays not ready until then, so one packet is outstanding.

module config_decoder (
    input  logic             clock,
    input  logic             scan_enable,
    input  logic             edge_rst_n,

    // Pipe 0 at the pins and in its pin register
    input  logic             event_valid,
    input  logic [1:0]       event_kind,
    input  logic             event_ready,
    input  logic             pin_valid,
    input  logic [55:0]      pin_data,
    output logic             intake_drop,

    // Ready of every pipe
    output logic [7:0]       ready_block,

    // Partitions
    output logic [7:0]       request_valid,
    output logic [50:0]      request_data,
    input  logic [7:0]       response_valid,
    input  logic [7:0][16:0] response_data,
    output logic             inject_valid,
    output logic [18:0]      inject_data
);

    localparam logic [1:0] KIND_CONFIG = 2'd2;

    logic        packet_accept;
    logic        packet_held;
    logic [2:0]  packet_target;
    logic        request_pending;
    logic        request_clock;
    logic [2:0]  request_target;
    logic        response_pending;
    logic        response_pending_next;
    logic [16:0] response_merged;

    // Packet at the pins
    assign packet_accept = event_valid && event_ready && event_kind == KIND_CONFIG;

    // Packet in the pin register
    assign packet_held = pin_valid && pin_data[55:54] == KIND_CONFIG;
    assign packet_target = pin_data[52:50];
    assign intake_drop = packet_held;

    // Request registers. The data register loads only for a packet and holds until the response,
    // because pipe 0 takes no other packet before it. Only the valid needs the second stage.
    always_ff @(posedge clock) begin
        request_pending <= edge_rst_n && packet_held;
    end

    clock_gate u_request_clock_gate (
        .clk         (clock),
        .enable      (packet_held),
        .scan_enable (scan_enable),
        .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock) begin
        request_target <= packet_target;
        request_data <= {pin_data[53], pin_data[49:0]};
    end

    always_ff @(posedge clock) begin
        for (int partition = 0; partition < 8; partition++) begin
            request_valid[partition] <= edge_rst_n && request_pending && request_target == 3'(partition);
        end
    end

    // Response merge
    always_comb begin
        response_merged = '0;
        for (int partition = 0; partition < 8; partition++) begin
            if (response_valid[partition]) begin
                response_merged = response_merged | response_data[partition];
            end
        end
    end

    // Read data and error, level 0
    assign inject_valid = response_valid != 8'd0;
    assign inject_data = {response_merged, 2'd0};

    // Outstanding packet
    assign response_pending_next = packet_accept || (response_pending && !inject_valid);

    always_ff @(posedge clock) begin
        response_pending <= edge_rst_n && response_pending_next;
    end

    // Slots for the operation. The other pipes decode the pin register, not the pins, because
    // their ready registers lie up to 400 um away. Pipe 0 blocks itself from the pins.
    always_comb begin
        for (int pipe = 1; pipe < 8; pipe++) begin
            ready_block[pipe] = packet_held && packet_target == 3'(pipe);
        end
        ready_block[0] = response_pending_next;
    end

endmodule
