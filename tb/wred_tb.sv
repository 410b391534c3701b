// Self-checking top-level testbench of Campbell-WRED
`timescale 1ns / 1ps

module wred_tb;

  import wred_model_pkg::*;

  localparam int LATENCY_LIMIT = 18;
  localparam int RESPONSE_LIMIT = 16;
  localparam int FAILURE_LIMIT = 25;
  localparam int DEFERRED_SHOWN = 10;
  localparam int WINDOW_CYCLES = 2000;
  localparam int READY_LIMIT = 2000;
  localparam int PROGRESS_LIMIT = 400;
  localparam int RESPONSE_GRACE = 4;
  localparam int TEST_MODE_CYCLES = 1000;
  localparam int ADJACENT_PROFILE = 13;

  localparam int GENERATE_NONE = 0;
  localparam int GENERATE_WORKLOAD = 1;
  localparam int GENERATE_RANDOM = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PULSES = 3;

  localparam int HELD_NONE = 0;
  localparam int HELD_STATE = 1;
  localparam int HELD_WIDE = 2;

  localparam int MAX_LENGTH = 16383;

  // Pins
  logic clk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_enable;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  logic [PIPES-1:0] event_valid;
  logic [PIPES-1:0][55:0] event_data;
  wire  [PIPES-1:0] event_ready;
  wire  [PIPES-1:0] decision_valid;
  wire  [PIPES-1:0][18:0] decision_data;
  logic [PIPES-1:0] decision_ready;

  wred_top dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pipe0_event_valid(event_valid[0]),
    .pipe0_event_data(event_data[0]),
    .pipe0_event_ready(event_ready[0]),
    .pipe0_decision_valid(decision_valid[0]),
    .pipe0_decision_data(decision_data[0]),
    .pipe0_decision_ready(decision_ready[0]),
    .pipe1_event_valid(event_valid[1]),
    .pipe1_event_data(event_data[1]),
    .pipe1_event_ready(event_ready[1]),
    .pipe1_decision_valid(decision_valid[1]),
    .pipe1_decision_data(decision_data[1]),
    .pipe1_decision_ready(decision_ready[1]),
    .pipe2_event_valid(event_valid[2]),
    .pipe2_event_data(event_data[2]),
    .pipe2_event_ready(event_ready[2]),
    .pipe2_decision_valid(decision_valid[2]),
    .pipe2_decision_data(decision_data[2]),
    .pipe2_decision_ready(decision_ready[2]),
    .pipe3_event_valid(event_valid[3]),
    .pipe3_event_data(event_data[3]),
    .pipe3_event_ready(event_ready[3]),
    .pipe3_decision_valid(decision_valid[3]),
    .pipe3_decision_data(decision_data[3]),
    .pipe3_decision_ready(decision_ready[3]),
    .pipe4_event_valid(event_valid[4]),
    .pipe4_event_data(event_data[4]),
    .pipe4_event_ready(event_ready[4]),
    .pipe4_decision_valid(decision_valid[4]),
    .pipe4_decision_data(decision_data[4]),
    .pipe4_decision_ready(decision_ready[4]),
    .pipe5_event_valid(event_valid[5]),
    .pipe5_event_data(event_data[5]),
    .pipe5_event_ready(event_ready[5]),
    .pipe5_decision_valid(decision_valid[5]),
    .pipe5_decision_data(decision_data[5]),
    .pipe5_decision_ready(decision_ready[5]),
    .pipe6_event_valid(event_valid[6]),
    .pipe6_event_data(event_data[6]),
    .pipe6_event_ready(event_ready[6]),
    .pipe6_decision_valid(decision_valid[6]),
    .pipe6_decision_data(decision_data[6]),
    .pipe6_decision_ready(decision_ready[6]),
    .pipe7_event_valid(event_valid[7]),
    .pipe7_event_data(event_data[7]),
    .pipe7_event_ready(event_ready[7]),
    .pipe7_decision_valid(decision_valid[7]),
    .pipe7_decision_data(decision_data[7]),
    .pipe7_decision_ready(decision_ready[7])
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;

  // Bench state
  wred_model model;
  longint unsigned random_state;
  longint edge_count;
  int failures;
  bit started;
  bit armed;
  bit low_before;
  bit low_two_before;
  int reset_cycles_left;
  logic [15:0] next_tag;
  int apart_index;

  // Stimulus queues, where bit 56 marks a cycle with valid low
  logic [56:0] source [PIPES][$];
  int generator [PIPES];
  int ready_mode [PIPES];
  int ready_percent [PIPES];
  int pulse_left [PIPES];
  int idle_percent;
  int packet_percent;

  typedef struct {
    logic [18:0] decision;
    longint      accept_edge;
    bit          response;
    bit          seen;
    int          packet;
  } expected_t;

  expected_t expected [PIPES][$];

  typedef struct {
    logic [55:0] data;
    longint      slot;
    int          index;
  } held_packet_t;

  held_packet_t held_packets [$];

  typedef struct {
    int subscriber;
    int vlan;
    int port;
    int length;
  } packet_t;

  packet_t pool [PIPES][$];
  int burst_left [PIPES];
  int burst_kind [PIPES];
  int burst_anchor [PIPES];
  int burst_step [PIPES];
  int held_kind [PIPES];

  // Checks and figures
  bit measure_latency;
  bit check_full_rate;
  int max_latency;
  int max_response_latency;
  longint blocked_slot [PIPES];
  longint last_packet_slot;
  bit pipe_live [PIPES];
  bit first_offer_taken [PIPES];
  int responses_pending;
  longint last_response_edge;
  longint last_progress_edge;
  bit spurious_reported [PIPES];
  bit previous_valid [PIPES];
  bit previous_ready [PIPES];
  logic [18:0] previous_data [PIPES];
  longint window_start;
  longint window_end;
  int window_count [PIPES];
  longint accepted_count [PIPES];
  longint delivered_count [PIPES];
  int max_outstanding [PIPES];
  int packets_pushed;
  int packets_accepted;
  longint packet_edge [int];
  logic [18:0] decision_of_tag [int];
  logic [18:0] seen_of_tag [int];
  logic [18:0] response_of_packet [int];
  longint slot_of_tag [int];
  bit defer_mismatches;
  int deferred_mismatches;
  int entry_transfers [PIPES];
  int late_transfers [PIPES];
  int adjacent_partition [$];
  int adjacent_packet [$];
  int adjacent_first [$];
  int adjacent_second [$];

  // Failures and the end of a run

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (edge %0d)", reason, edge_count);
    failures++;
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // A statistical test reports its figures before the decisions that differ from the model
  function automatic void fail_decision(string reason);
    if (!defer_mismatches) begin
      fail(reason);
      return;
    end
    deferred_mismatches++;
    if (deferred_mismatches <= DEFERRED_SHOWN)
      $display("BENCH FAIL %s (edge %0d)", reason, edge_count);
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    $finish;
  endtask

  // Random numbers of the bench's own, so that runs repeat exactly

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // Words on the event stream

  function automatic logic [55:0] event_word(int kind, int color, int subscriber, int vlan, int port, int length);
    logic [55:0] word;
    word[55:54] = 2'(kind);
    word[53:52] = 2'(color);
    word[51:41] = 11'(subscriber);
    word[40:34] = 7'(vlan);
    word[33:30] = 4'(port);
    word[29:16] = 14'(length);
    word[15:0] = next_tag;
    next_tag = next_tag + 16'd1;
    return word;
  endfunction

  function automatic logic [55:0] packet_word(bit write, int partition, logic [17:0] address, logic [31:0] data);
    return {2'(KIND_CONFIG), write, 3'(partition), address, data};
  endfunction

  function automatic logic [17:0] register_address(int number);
    return {2'(TARGET_REGISTERS), 8'd0, 8'(number)};
  endfunction

  function automatic logic [17:0] state_address(int level, int entry, int field);
    return {2'(TARGET_STATE), 2'(level), 11'(entry), 3'(field)};
  endfunction

  function automatic logic [17:0] curve_address(int level, int half, int index);
    return {2'(TARGET_CURVES), 2'(level), 5'd0, 1'(half), 8'(index)};
  endfunction

  function automatic logic [17:0] counter_address(int k, int high);
    return register_address(REGISTER_COUNTER_BASE + 2 * k + high);
  endfunction

  function automatic logic [31:0] curve_word(int level, int maximum, int minimum, int slope);
    if (level == LEVEL_PORT)
      return {4'd0, 10'(maximum), 10'(minimum), 8'(slope)};
    return {12'(maximum), 12'(minimum), 8'(slope)};
  endfunction

  // Average that puts the scaled average of a level at the given value
  function automatic logic [31:0] average_at(int level, int scaled);
    if (level == LEVEL_PORT)
      return 32'(scaled) << 18;
    return 32'(scaled) << 16;
  endfunction

  // An event whose entry is fixed at one level and kept apart at the others
  function automatic logic [55:0] level_event(int kind, int color, int level, int entry, int length);
    int subscriber;
    int vlan;
    int port;
    subscriber = 512 + apart_index % 400;
    vlan = 64 + apart_index % 56;
    port = apart_index % 16;
    apart_index++;
    case (level)
      LEVEL_SUBSCRIBER: subscriber = entry;
      LEVEL_VLAN: vlan = entry;
      default: port = entry;
    endcase
    return event_word(kind, color, subscriber, vlan, port, length);
  endfunction

  // Stimulus queues

  function automatic void push_event(int pipe, logic [55:0] word);
    source[pipe].push_back({1'b0, word});
  endfunction

  function automatic int push_tagged(int pipe, logic [55:0] word);
    push_event(pipe, word);
    return int'(word[15:0]);
  endfunction

  function automatic void push_idle(int pipe, int cycles);
    for (int i = 0; i < cycles; i++)
      source[pipe].push_back({1'b1, 56'd0});
  endfunction

  function automatic int write_config(int partition, logic [17:0] address, logic [31:0] data);
    push_event(0, packet_word(1'b1, partition, address, data));
    packets_pushed++;
    return packets_pushed - 1;
  endfunction

  function automatic int read_config(int partition, logic [17:0] address);
    push_event(0, packet_word(1'b0, partition, address, random_word()));
    packets_pushed++;
    return packets_pushed - 1;
  endfunction

  function automatic void set_state(int partition, int level, int entry, int field, logic [31:0] value);
    void'(write_config(partition, state_address(level, entry, field), value));
  endfunction

  function automatic void read_state(int partition, int level, int entry, int field);
    void'(read_config(partition, state_address(level, entry, field)));
  endfunction

  function automatic void set_curve(int partition, int level, int index, int maximum, int minimum, int slope);
    void'(write_config(partition, curve_address(level, 0, index), curve_word(level, maximum, minimum, slope)));
  endfunction

  function automatic void set_weights(int partition, int subscriber, int vlan, int port);
    void'(write_config(partition, register_address(REGISTER_WEIGHTS), {20'd0, 4'(port), 4'(vlan), 4'(subscriber)}));
  endfunction

  function automatic void read_counter(int partition, int k, bit both);
    void'(read_config(partition, counter_address(k, 0)));
    if (both)
      void'(read_config(partition, counter_address(k, 1)));
  endfunction

  function automatic bit sources_empty();
    for (int p = 0; p < PIPES; p++)
      if (source[p].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit all_quiet();
    if (!sources_empty())
      return 0;
    if (held_packets.size() != 0)
      return 0;
    for (int p = 0; p < PIPES; p++)
      if (generator[p] != GENERATE_NONE || expected[p].size() != 0)
        return 0;
    return 1;
  endfunction

  // Time

  task automatic sync();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) sync();
  endtask

  // Wait until every queue is empty and every decision is in, and give up when nothing moves
  task automatic drain();
    longint since;
    since = edge_count;
    while (!all_quiet() && edge_count - ((last_progress_edge > since) ? last_progress_edge : since) < PROGRESS_LIMIT)
      sync();
    if (!all_quiet()) begin
      for (int p = 0; p < PIPES; p++)
        if (source[p].size() != 0 || expected[p].size() != 0)
          fail($sformatf("pipe %0d did not drain: %0d events not accepted, %0d decisions missing",
                         p, source[p].size(), expected[p].size()));
      finish_run();
    end
  endtask

  // Wait until the given pipes are ready with nothing queued, so that events pushed now go at the next edge
  task automatic wait_ready_pair(int first, int second);
    int waited;
    waited = 0;
    sync();
    while (!(sources_empty() && event_ready[first] && event_ready[second]) && waited < READY_LIMIT) begin
      sync();
      waited++;
    end
    if (waited >= READY_LIMIT) begin
      fail($sformatf("pipes %0d and %0d never became ready", first, second));
      finish_run();
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    sync();
    while (event_ready != '1 && waited < READY_LIMIT) begin
      sync();
      waited++;
    end
    if (event_ready != '1) begin
      fail($sformatf("pipes not ready %0d cycles after reset (ready %b)", waited, event_ready));
      finish_run();
    end
  endtask

  task automatic apply_reset(int cycles);
    reset_cycles_left = cycles;
    while (reset_cycles_left > 0)
      sync();
  endtask

  // Everything in flight is lost at a reset edge, and the model starts again
  function automatic void reset_bench();
    model.reset();
    for (int p = 0; p < PIPES; p++) begin
      expected[p].delete();
      pool[p].delete();
      blocked_slot[p] = -1;
      pipe_live[p] = 0;
      first_offer_taken[p] = 0;
      spurious_reported[p] = 0;
      held_kind[p] = HELD_NONE;
      burst_left[p] = 0;
    end
    held_packets.delete();
    last_packet_slot = -1;
    responses_pending = 0;
  endfunction

  // Traffic generators

  function automatic int workload_length();
    int pick;
    pick = random_below(100);
    if (pick < 25)
      return 64;
    if (pick < 60)
      return 1500;
    if (pick < 90)
      return 9000;
    return 1 + random_below(MAX_LENGTH);
  endfunction

  function automatic int random_length();
    int pick;
    pick = random_below(100);
    if (pick < 5)
      return 0;
    if (pick < 10)
      return 1 + random_below(3) * 63;
    if (pick < 15)
      return MAX_LENGTH - random_below(2) * 64;
    if (pick < 60)
      return 64 + random_below(1500);
    return random_below(MAX_LENGTH + 1);
  endfunction

  function automatic int vlan_of(int subscriber);
    return (subscriber >> 2) & 127;
  endfunction

  function automatic int port_of(int vlan);
    return (vlan >> 1) & 15;
  endfunction

  // Sixteen busy subscribers per pipe, two in each bank
  function automatic int workload_subscriber(int pipe);
    return 128 * random_below(8) + 16 * pipe + random_below(2);
  endfunction

  // Workload: subscribers in VLAN groups in ports, dequeues of admitted packets only, bursts on one entry
  function automatic void generate_workload(int pipe);
    int subscriber;
    int kind;
    int index;
    packet_t packet;
    if (burst_left[pipe] == 0 && random_below(100) < 5) begin
      burst_left[pipe] = 3 + random_below(6);
      burst_kind[pipe] = random_below(3);
      burst_anchor[pipe] = workload_subscriber(pipe);
      burst_step[pipe] = 0;
    end
    if (burst_left[pipe] > 0) begin
      burst_left[pipe]--;
      burst_step[pipe]++;
      kind = KIND_ENQUEUE;
      case (burst_kind[pipe])
        0: subscriber = burst_anchor[pipe];
        1: subscriber = (burst_anchor[pipe] & ~3) | (burst_step[pipe] & 3);
        default: subscriber = (burst_anchor[pipe] & ~7) | ((burst_step[pipe] * 5) & 7);
      endcase
    end else begin
      kind = (pool[pipe].size() == 0 || random_below(100) < 60) ? KIND_ENQUEUE : KIND_DEQUEUE;
      subscriber = (random_below(100) < 90) ? workload_subscriber(pipe) : random_below(SUBSCRIBERS);
    end
    if (kind == KIND_DEQUEUE) begin
      index = random_below(pool[pipe].size());
      packet = pool[pipe][index];
      pool[pipe].delete(index);
      push_event(pipe, event_word(KIND_DEQUEUE, random_below(4), packet.subscriber, packet.vlan, packet.port,
                                  packet.length));
    end else begin
      push_event(pipe, event_word(KIND_ENQUEUE, random_below(4), subscriber, vlan_of(subscriber),
                                  port_of(vlan_of(subscriber)), workload_length()));
    end
  endfunction

  // One busy subscriber in each bank
  function automatic int hot_subscriber(int index);
    return 129 * index;
  endfunction

  function automatic int hot_entry(int level);
    case (level)
      LEVEL_SUBSCRIBER: return hot_subscriber(random_below(8));
      LEVEL_VLAN: return random_below(4);
      default: return random_below(3);
    endcase
  endfunction

  // A random configuration operation; high parts are read only after a low part of the same kind
  function automatic void generate_packet();
    int partition;
    int choice;
    int level;
    int entry;
    int field;
    int minimum;
    logic [31:0] data;
    partition = random_below(PIPES);
    choice = random_below(100);
    level = 1 + random_below(3);
    entry = hot_entry(level);
    if (choice < 18) begin
      field = 2 * random_below(3);
      case (field)
        0: data = (random_below(10) == 0) ? 32'hFFFFF - 32'(random_below(300)) : 32'(random_below(20000));
        2: data = average_at(level, random_below(level == LEVEL_PORT ? 200 : 300)) | 32'(random_below(65536));
        default: data = 32'(random_below(4));
      endcase
      set_state(partition, level, entry, field, data);
    end else if (choice < 40) begin
      field = random_below(6);
      if ((field == 1 || field == 3) && held_kind[partition] != HELD_STATE)
        field = field - 1;
      if (field == 0 || field == 2)
        held_kind[partition] = HELD_STATE;
      read_state(partition, level, entry, field);
    end else if (choice < 54) begin
      minimum = random_below(level == LEVEL_PORT ? 24 : 48);
      set_curve(partition, level, 4 * (random_below(3) == 0 ? random_below(4) : 0) + random_below(4),
                minimum + random_below(level == LEVEL_PORT ? 32 : 64), minimum, random_below(256));
    end else if (choice < 62) begin
      if (held_kind[partition] == HELD_WIDE && random_below(2) == 1) begin
        void'(read_config(partition, curve_address(level, 1, random_below(64))));
      end else begin
        held_kind[partition] = HELD_WIDE;
        void'(read_config(partition, curve_address(level, 0, random_below(64))));
      end
    end else if (choice < 67) begin
      set_weights(partition, random_below(5), random_below(5), (random_below(4) == 0) ? random_below(16) : random_below(5));
    end else if (choice < 69) begin
      void'(read_config(partition, register_address(REGISTER_WEIGHTS)));
    end else if (choice < 74) begin
      data = (random_below(4) == 0) ? 32'd0 : random_word();
      void'(write_config(partition, register_address(1 + level), data));
    end else if (choice < 79) begin
      void'(read_config(partition, register_address(1 + level)));
    end else if (choice < 93) begin
      entry = random_below(COUNTERS);
      if (random_below(6) == 0) begin
        void'(write_config(partition, counter_address(entry, 0), random_word()));
      end else if (held_kind[partition] == HELD_WIDE && random_below(2) == 1) begin
        void'(read_config(partition, counter_address(entry, 1)));
      end else begin
        held_kind[partition] = HELD_WIDE;
        void'(read_config(partition, counter_address(entry, 0)));
      end
    end else begin
      case (random_below(6))
        0: void'(read_config(partition, register_address(8'h28 + random_below(200))));
        1: void'(write_config(partition, counter_address(random_below(COUNTERS), 1), random_word()));
        2: void'(read_config(partition, state_address(0, entry, random_below(6))));
        3: set_state(partition, level, entry, 1 + 2 * random_below(2), random_word());
        4: void'(read_config(partition, {2'd3, 16'(random_word())}));
        default: void'(read_config(partition, state_address(LEVEL_VLAN, VLAN_GROUPS + random_below(100), 0)));
      endcase
    end
  endfunction

  // Random traffic on a few entries per level, with rejected events and gaps
  function automatic void generate_random(int pipe);
    int pick;
    int kind;
    int subscriber;
    pick = random_below(100);
    if (pick < idle_percent) begin
      push_idle(pipe, 1 + random_below(3));
      return;
    end
    if (pipe == 0 && random_below(100) < packet_percent) begin
      generate_packet();
      return;
    end
    pick = random_below(100);
    kind = (pick < 65) ? KIND_ENQUEUE : KIND_DEQUEUE;
    subscriber = (random_below(100) < 85) ? hot_subscriber(random_below(8)) : random_below(SUBSCRIBERS);
    if (pick >= 93) begin
      case (random_below(3))
        0: kind = KIND_RESERVED;
        1: subscriber = SUBSCRIBERS + random_below(SUBSCRIBERS);
        default: kind = (pipe == 0) ? KIND_RESERVED : KIND_CONFIG;
      endcase
    end
    push_event(pipe, event_word(kind, random_below(4), subscriber,
                                (random_below(100) < 85) ? random_below(4) : random_below(128),
                                (random_below(100) < 85) ? random_below(3) : random_below(16),
                                random_length()));
  endfunction

  function automatic bit decide_ready(int pipe);
    case (ready_mode[pipe])
      READY_LOW: return 0;
      READY_RANDOM: return random_below(100) < ready_percent[pipe];
      READY_PULSES: begin
        if (pulse_left[pipe] > 0) begin
          pulse_left[pipe]--;
          return 0;
        end
        if (random_below(100) < 10)
          pulse_left[pipe] = random_below(3);
        return pulse_left[pipe] == 0 && random_below(100) >= 10;
      end
      default: return 1;
    endcase
  endfunction

  // Inputs for the next edge, a quarter period after this one
  task automatic drive_inputs();
    for (int p = 0; p < PIPES; p++) begin
      if (source[p].size() == 0) begin
        if (generator[p] == GENERATE_WORKLOAD)
          generate_workload(p);
        else if (generator[p] == GENERATE_RANDOM)
          generate_random(p);
      end
      if (source[p].size() > 0 && source[p][0][56]) begin
        void'(source[p].pop_front());
        event_valid[p] = 1'b0;
        event_data[p] = 56'({random_word(), random_word()});
      end else if (source[p].size() > 0) begin
        event_valid[p] = 1'b1;
        event_data[p] = source[p][0][55:0];
      end else begin
        event_valid[p] = 1'b0;
        event_data[p] = 56'({random_word(), random_word()});
      end
      decision_ready[p] = decide_ready(p);
    end
    rst_n = (reset_cycles_left == 0);
    if (reset_cycles_left > 0)
      reset_cycles_left--;
  endtask

  // What the next edge will transfer, three quarters of a period after this one
  task automatic sample_outputs();
    longint slot;
    bit reset_edge;
    bit packet_taken;
    logic [55:0] packet;
    logic [55:0] data;
    logic [18:0] decision;
    expected_t item;
    held_packet_t held;
    int latency;
    int target;
    int outstanding;

    slot = edge_count + 1;
    reset_edge = (rst_n == 1'b0);
    packet_taken = 0;

    // Nothing is judged until the first low sample of rst_n has reached the outputs
    if (!armed) begin
      armed = low_two_before;
      if (!armed) begin
        low_two_before = low_before;
        low_before = reset_edge;
        return;
      end
      reset_bench();
    end

    // Known values on every output that the bench reads
    for (int p = 0; p < PIPES; p++)
      if ($isunknown(event_ready[p]) || $isunknown(decision_valid[p])
          || (decision_valid[p] === 1'b1 && $isunknown(decision_data[p])))
        fail($sformatf("pipe %0d ready %b decision_valid %b decision_data %b", p, event_ready[p], decision_valid[p],
                       decision_data[p]));

    // Packets act on their partitions after the events of the slot between
    while (held_packets.size() > 0 && held_packets[0].slot + PACKET_DELAY <= slot) begin
      held = held_packets.pop_front();
      item.decision = model.accept_packet(held.slot, held.data);
      item.accept_edge = held.slot;
      item.response = 1;
      item.seen = 0;
      item.packet = held.index;
      expected[0].push_back(item);
    end

    // Quiet from the second edge after a low sample of rst_n
    if (low_two_before)
      for (int p = 0; p < PIPES; p++)
        if (event_ready[p] !== 1'b0 || decision_valid[p] !== 1'b0)
          fail($sformatf("pipe %0d ready %0d decision_valid %0d two edges after a low sample of rst_n",
                         p, event_ready[p], decision_valid[p]));

    for (int p = 0; p < PIPES; p++) begin

      // A decision holds until taken
      if (previous_valid[p] && !previous_ready[p] && !low_two_before) begin
        if (!decision_valid[p])
          fail($sformatf("pipe %0d withdrew decision %h before it was taken", p, previous_data[p]));
        else if (decision_data[p] !== previous_data[p])
          fail($sformatf("pipe %0d changed decision %h to %h before it was taken", p, previous_data[p],
                         decision_data[p]));
      end

      // First appearance of each decision
      if (decision_valid[p]) begin
        if (expected[p].size() == 0) begin
          if (!spurious_reported[p])
            fail($sformatf("pipe %0d shows decision %h that no event asked for", p, decision_data[p]));
          spurious_reported[p] = 1;
        end else if (!expected[p][0].seen) begin
          expected[p][0].seen = 1;
          latency = int'(edge_count - expected[p][0].accept_edge);
          if (expected[p][0].response) begin
            if (measure_latency && latency > max_response_latency)
              max_response_latency = latency;
            if (measure_latency && latency > RESPONSE_LIMIT)
              fail($sformatf("configuration response %0d cycles after its packet", latency));
          end else begin
            if (measure_latency && latency > max_latency)
              max_latency = latency;
            if (measure_latency && latency > LATENCY_LIMIT)
              fail($sformatf("pipe %0d decision %0d cycles after its event", p, latency));
          end
        end
      end

      // Decisions taken, in order
      if (decision_valid[p] && decision_ready[p] && expected[p].size() > 0) begin
        item = expected[p].pop_front();
        delivered_count[p]++;
        last_progress_edge = slot;
        if (item.response) begin
          responses_pending--;
          last_response_edge = slot;
          response_of_packet[item.packet] = decision_data[p];
        end else begin
          seen_of_tag[int'(item.decision[18:3])] = decision_data[p];
        end
        if (decision_data[p] !== item.decision)
          fail_decision($sformatf("pipe %0d %s accepted at edge %0d: expected %h (tag %h drop %0d level %0d), seen %h (tag %h drop %0d level %0d)",
                         p, item.response ? "response" : "decision", item.accept_edge, item.decision,
                         item.decision[18:3], item.decision[2], item.decision[1:0], decision_data[p],
                         decision_data[p][18:3], decision_data[p][2], decision_data[p][1:0]));
      end

      // The slot of a configuration operation, and full rate elsewhere
      if (slot == blocked_slot[p] && event_ready[p])
        fail($sformatf("pipe %0d ready in slot %0d, which a configuration operation takes", p, slot));
      if (p == 0 && event_ready[p] && last_packet_slot >= 0 && slot > last_packet_slot
          && slot <= last_packet_slot + PACKET_DELAY)
        fail($sformatf("pipe 0 ready in slot %0d, %0d after a configuration packet", slot, slot - last_packet_slot));
      if (check_full_rate && pipe_live[p] && event_valid[p] && !event_ready[p] && slot != blocked_slot[p]
          && !(p == 0 && (responses_pending > 0 || slot <= last_response_edge + RESPONSE_GRACE)))
        fail($sformatf("pipe %0d not ready at full rate in slot %0d%s", p, slot,
                       low_before ? ", one edge after the first low sample of rst_n" : ""));

      // Transfers that a reset discards
      if (event_valid[p] && event_ready[p] && reset_edge && !low_before)
        entry_transfers[p]++;
      if (event_valid[p] && event_ready[p] && low_before && !low_two_before)
        late_transfers[p]++;
      if (event_ready[p] && !pipe_live[p]) begin
        pipe_live[p] = 1;
        first_offer_taken[p] = event_valid[p];
      end

      // Events accepted at the next edge
      if (event_valid[p] && event_ready[p]) begin
        data = event_data[p];
        void'(source[p].pop_front());
        accepted_count[p]++;
        last_progress_edge = slot;
        if (slot >= window_start && slot < window_end)
          window_count[p]++;
        if (wred_model::is_packet(p, data)) begin
          packet = data;
          packet_taken = 1;
        end else begin
          decision = model.accept_event(p, slot, data);
          item.decision = decision;
          item.accept_edge = slot;
          item.response = 0;
          item.seen = 0;
          item.packet = -1;
          expected[p].push_back(item);
          decision_of_tag[int'(data[15:0])] = decision;
          slot_of_tag[int'(data[15:0])] = slot;
          if (generator[p] == GENERATE_WORKLOAD && data[55:54] == 2'(KIND_ENQUEUE) && !decision[2])
            pool[p].push_back('{int'(data[51:41]), int'(data[40:34]), int'(data[33:30]), int'(data[29:16])});
        end
        outstanding = int'(accepted_count[p] - delivered_count[p]);
        if (outstanding > max_outstanding[p])
          max_outstanding[p] = outstanding;
      end
    end

    // The packet takes its partition's slot two edges later, and its response that slot's place on pipe 0
    if (packet_taken) begin
      held_packets.push_back('{packet, slot, packets_accepted});
      last_packet_slot = slot;
      target = int'(packet[52:50]);
      blocked_slot[target] = slot + PACKET_DELAY;
      responses_pending++;
      packet_edge[packets_accepted] = slot;
      packets_accepted++;
    end

    // Everything in flight is lost, with the transfers of the first edge of reset and the one after it
    if (low_before)
      reset_bench();
    low_two_before = low_before;
    low_before = reset_edge;

    for (int p = 0; p < PIPES; p++) begin
      previous_valid[p] = decision_valid[p];
      previous_ready[p] = decision_ready[p];
      previous_data[p] = decision_data[p];
    end
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Cycle engine
  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      edge_count++;
      if (edge_count > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
      #(period_ns * 0.25);
      drive_inputs();
      #(period_ns * 0.5);
      sample_outputs();
    end
  end

  // Tests

  // Directed tests use the level number as the event color, so each level has a curve of its own

  function automatic int hazard_level(int pipe);
    return (pipe - 1) % 3 + 1;
  endfunction

  // Entry d of a level for the distance tests; d = 0 is the chain entry
  function automatic int hazard_entry(int level, int d);
    case (level)
      LEVEL_SUBSCRIBER: return 100 + d;
      LEVEL_VLAN: return 10 + d;
      default: return d;
    endcase
  endfunction

  // Triples on one entry, and at the subscriber level one more whose third event is in another bank
  localparam int TRIPLES = 4;

  function automatic int triple_count(int level);
    return (level == LEVEL_SUBSCRIBER) ? TRIPLES + 1 : TRIPLES;
  endfunction

  // Entry of the first two events, clear of the pairs
  function automatic int triple_entry(int level, int index);
    case (level)
      LEVEL_SUBSCRIBER: return (index == TRIPLES) ? 128 + 120 + TRIPLES : 120 + index;
      LEVEL_VLAN: return 30 + index;
      default: return 11 + index;
    endcase
  endfunction

  // Entry of the third event, on the same row as the first two in the last triple
  function automatic int third_entry(int level, int index);
    return (index == TRIPLES) ? 120 + TRIPLES : triple_entry(level, index);
  endfunction

  // Occupancy from which the first enqueue of a triple (weight shift 1) leaves a scaled average of one,
  // or of zero with the second enqueue then at one
  function automatic logic [31:0] triple_occupancy(int level, bit first_drops);
    if (level == LEVEL_PORT)
      return first_drops ? 32'd2400 : 32'd1500;
    return first_drops ? 32'd600 : 32'd340;
  endfunction

  function automatic logic [55:0] triple_filler(int level, int index);
    case (level)
      LEVEL_SUBSCRIBER: return level_event(KIND_ENQUEUE, 0, level, 140 + index % 8, 64);
      LEVEL_VLAN: return level_event(KIND_ENQUEUE, 0, level, 40 + index % 8, 64);
      default: return level_event(KIND_ENQUEUE, 0, level, 15, 64);
    endcase
  endfunction

  function automatic logic [55:0] filler_event();
    apart_index++;
    return event_word(KIND_ENQUEUE, 0, 900 + apart_index % 100, 120 + apart_index % 8, 11 + apart_index % 5, 64 + random_below(2000));
  endfunction

  function automatic void report_verdicts();
    int forced [3];
    int random [3];
    int spared [3];
    int tied;
    int mixed;
    int clamps;
    tied = 0;
    mixed = 0;
    clamps = 0;
    for (int level = 0; level < 3; level++) begin
      forced[level] = 0;
      random[level] = 0;
      spared[level] = 0;
      for (int p = 0; p < PIPES; p++) begin
        forced[level] += model.partition[p].forced_verdicts[level];
        random[level] += model.partition[p].random_verdicts[level];
        spared[level] += model.partition[p].random_spared[level];
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      tied += model.partition[p].tied_drops;
      mixed += model.partition[p].mixed_drops;
      clamps += model.partition[p].clamps;
    end
    $display("NOTE verdicts forced %0d %0d %0d, random %0d %0d %0d, spared by the draw %0d %0d %0d, ties %0d, several levels %0d, clamps %0d",
             forced[0], forced[1], forced[2], random[0], random[1], random[2], spared[0], spared[1], spared[2],
             tied, mixed, clamps);
  endfunction

  function automatic void expect_verdicts(int partition, bit need_ties);
    for (int level = 0; level < 3; level++) begin
      if (model.partition[partition].forced_verdicts[level] == 0)
        fail($sformatf("stimulus made no forced drop at level %0d of partition %0d", level + 1, partition));
      if (model.partition[partition].random_verdicts[level] == 0)
        fail($sformatf("stimulus made no random drop at level %0d of partition %0d", level + 1, partition));
    end
    if (need_ties && model.partition[partition].tied_drops == 0)
      fail($sformatf("stimulus made no tie between levels in partition %0d", partition));
  endfunction

  // Sustained workload: every pipe at full rate for the measuring window

  task automatic test_workload();
    int slowest;
    wait_ready();

    // Weights and steep curves everywhere
    for (int p = 0; p < PIPES; p++) begin
      set_weights(p, 1 + p % 2, 2, 3);
      set_curve(p, LEVEL_SUBSCRIBER, 1, 20, 6, 255);
      set_curve(p, LEVEL_SUBSCRIBER, 2, 12, 3, 255);
      set_curve(p, LEVEL_SUBSCRIBER, 3, 6, 1, 255);
      set_curve(p, LEVEL_VLAN, 1, 90, 30, 255);
      set_curve(p, LEVEL_VLAN, 2, 60, 16, 255);
      set_curve(p, LEVEL_VLAN, 3, 30, 6, 255);
      set_curve(p, LEVEL_PORT, 2, 90, 30, 255);
      set_curve(p, LEVEL_PORT, 3, 40, 12, 255);
    end
    drain();

    // Measuring window
    sync();
    window_start = edge_count + 1;
    window_end = window_start + WINDOW_CYCLES;
    for (int p = 0; p < PIPES; p++)
      generator[p] = GENERATE_WORKLOAD;
    $display("FIGURE window_start_ns %0d", int'($realtime));
    wait_cycles(WINDOW_CYCLES);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    wait_cycles(100);
    for (int p = 0; p < PIPES; p++)
      generator[p] = GENERATE_NONE;
    drain();

    slowest = window_count[0];
    for (int p = 1; p < PIPES; p++)
      if (window_count[p] < slowest)
        slowest = window_count[p];
    $display("FIGURE events_per_kcycle %0d", slowest * 1000 / WINDOW_CYCLES);

    // Counters and hot state
    for (int k = 0; k < COUNTERS; k++)
      read_counter(0, k, 1);
    for (int p = 1; p < PIPES; p++) begin
      read_counter(p, COUNT_ACCEPTED, 0);
      read_counter(p, COUNT_DROP_LEVEL + 1 + p % 3, 0);
    end
    for (int port = 0; port < 4; port++)
      read_state(0, LEVEL_PORT, port, 2);
    drain();

    report_verdicts();
    for (int level = 0; level < 3; level++) begin
      int forced;
      int random;
      forced = 0;
      random = 0;
      for (int p = 0; p < PIPES; p++) begin
        forced += model.partition[p].forced_verdicts[level];
        random += model.partition[p].random_verdicts[level];
      end
      if (forced == 0 || random == 0)
        fail($sformatf("workload made no forced or no random drop at level %0d", level + 1));
    end
  endtask

  // Back-to-back events on one entry at distances 1 to 10, at each level alone

  task automatic test_hazard();
    int level;
    int tag_first [PIPES][11];
    int tag_second [PIPES][11];
    int tag_third [PIPES][TRIPLES + 1];
    int tag_opening [PIPES][TRIPLES + 1];
    int triple_distance [TRIPLES + 1];
    bit first_drops [TRIPLES + 1];
    bit third_drops [TRIPLES + 1];
    int distance;
    bit dropped;
    wait_ready();

    // Pipes 1 to 3 leave gaps between the pair, pipes 4 to 6 fill them with other entries
    for (int p = 1; p <= 6; p++) begin
      level = hazard_level(p);
      set_weights(p, 1, 1, 1);
      set_curve(p, level, level, 0, 0, 255);
    end
    drain();

    for (int p = 1; p <= 6; p++) begin
      level = hazard_level(p);

      // Occupancy that the first event of a pair turns into a scaled average of one
      for (int d = 1; d <= 10; d++)
        repeat (level == LEVEL_PORT ? 5 : 2)
          push_event(p, level_event(KIND_ENQUEUE, 0, level, hazard_entry(level, d), MAX_LENGTH));
      push_idle(p, 12);

      for (int d = 1; d <= 10; d++) begin
        tag_first[p][d] = push_tagged(p, level_event(KIND_ENQUEUE, level, level, hazard_entry(level, d), 64));
        for (int f = 1; f < d; f++)
          if (p <= 3)
            push_idle(p, 1);
          else
            push_event(p, filler_event());
        tag_second[p][d] = push_tagged(p, level_event(KIND_ENQUEUE, level, level, hazard_entry(level, d), 64));
      end

      // A chain of back-to-back commits on one entry
      for (int i = 0; i < 12; i++)
        push_event(p, level_event(i % 3 == 2 ? KIND_DEQUEUE : KIND_ENQUEUE, level, level, hazard_entry(level, 0),
                                  random_length()));
    end
    drain();

    // The second event of a pair drops only when it sees the first one's commit
    for (int p = 1; p <= 6; p++)
      for (int d = 1; d <= 10; d++) begin
        distance = int'(slot_of_tag[tag_second[p][d]] - slot_of_tag[tag_first[p][d]]);
        dropped = decision_of_tag[tag_second[p][d]][2];
        if (distance != d)
          fail($sformatf("pipe %0d pair at distance %0d accepted %0d slots apart", p, d, distance));
        else if (dropped != (d >= VISIBILITY))
          fail($sformatf("stimulus: pipe %0d pair at distance %0d gives drop %0d", p, d, dropped));
      end

    // Triples A, B, C on one entry with B right after A. C drops only when it sees the commits that the
    // specification gives it: A at distance 9 (drops), A but not B at 9 (accepts), A and B at 10 (drops),
    // none at 8 (accepts). The last triple puts A and B in another bank on C's row, which C must not see.
    triple_distance = '{9, 9, 10, 8, 9};
    first_drops = '{1, 0, 0, 1, 1};
    third_drops = '{1, 0, 1, 0, 0};
    for (int p = 1; p <= 3; p++) begin
      level = hazard_level(p);
      for (int t = 0; t < triple_count(level); t++)
        set_state(p, level, triple_entry(level, t), 0, triple_occupancy(level, first_drops[t]));
    end
    drain();
    for (int p = 1; p <= 3; p++) begin
      level = hazard_level(p);
      for (int t = 0; t < triple_count(level); t++) begin
        tag_opening[p][t] = push_tagged(p, level_event(KIND_ENQUEUE, level, level, triple_entry(level, t), MAX_LENGTH));
        push_event(p, level_event(KIND_ENQUEUE, level, level, triple_entry(level, t), 64));
        for (int f = 2; f < triple_distance[t]; f++)
          push_event(p, triple_filler(level, f));
        tag_third[p][t] = push_tagged(p, level_event(KIND_ENQUEUE, level, level, third_entry(level, t), 64));
        push_idle(p, 12);
      end
    end
    drain();
    for (int p = 1; p <= 3; p++) begin
      level = hazard_level(p);
      for (int t = 0; t < triple_count(level); t++) begin
        distance = int'(slot_of_tag[tag_third[p][t]] - slot_of_tag[tag_opening[p][t]]);
        dropped = decision_of_tag[tag_third[p][t]][2];
        if (distance != triple_distance[t])
          fail($sformatf("pipe %0d triple %0d at distance %0d accepted %0d slots apart", p, t, triple_distance[t], distance));
        else if (dropped != third_drops[t])
          fail($sformatf("stimulus: pipe %0d triple %0d at distance %0d gives drop %0d", p, t, triple_distance[t], dropped));
      end
    end

    // Committed state
    for (int p = 1; p <= 6; p++) begin
      level = hazard_level(p);
      for (int d = 0; d <= 10; d++) begin
        read_state(p, level, hazard_entry(level, d), 2);
        if (p <= 3)
          read_state(p, level, hazard_entry(level, d), 3);
        read_state(p, level, hazard_entry(level, d), 0);
      end
      if (p <= 3)
        for (int t = 0; t < triple_count(level); t++) begin
          read_state(p, level, triple_entry(level, t), 2);
          read_state(p, level, third_entry(level, t), 0);
        end
    end
    drain();
  endtask

  // Configuration behind a burst, and reads of a partition whose pipe runs at full rate

  function automatic int adjacent_entry(int level);
    case (level)
      LEVEL_SUBSCRIBER: return 820;
      LEVEL_VLAN: return 100;
      default: return 9;
    endcase
  endfunction

  // One operation between two enqueues of its partition, in adjacent slots on pipes 1 to 7
  task automatic between_enqueues(int partition, bit write, logic [17:0] address, logic [31:0] data, int color);
    logic [55:0] first;
    logic [55:0] second;
    first = event_word(KIND_ENQUEUE, color, adjacent_entry(LEVEL_SUBSCRIBER), adjacent_entry(LEVEL_VLAN),
                       adjacent_entry(LEVEL_PORT), 64 + random_below(4000));
    second = event_word(KIND_ENQUEUE, color, adjacent_entry(LEVEL_SUBSCRIBER), adjacent_entry(LEVEL_VLAN),
                        adjacent_entry(LEVEL_PORT), 64 + random_below(4000));
    wait_ready_pair(0, partition);
    if (partition != 0)
      push_idle(partition, PACKET_DELAY - 1);
    adjacent_first.push_back(push_tagged(partition, first));
    adjacent_packet.push_back(write ? write_config(partition, address, data) : read_config(partition, address));
    adjacent_partition.push_back(partition);
    adjacent_second.push_back(push_tagged(partition, second));
  endtask

  task automatic test_config_order();
    wait_ready();
    set_curve(0, LEVEL_SUBSCRIBER, 1, 0, 0, 0);
    set_weights(7, 2, 3, 4);
    set_curve(7, LEVEL_SUBSCRIBER, 2, 40, 2, 255);
    set_curve(7, LEVEL_PORT, 3, 6, 0, 255);
    drain();

    // Counter read and weight write right behind bursts on pipe 0
    repeat (12)
      push_event(0, event_word(KIND_ENQUEUE, 1, 5, 1, 1, MAX_LENGTH));
    read_counter(0, COUNT_DROP_LEVEL + LEVEL_SUBSCRIBER, 0);
    repeat (6)
      push_event(0, event_word(KIND_ENQUEUE, 1, 5, 1, 1, MAX_LENGTH));
    set_weights(0, 4, 0, 0);
    repeat (6)
      push_event(0, event_word(KIND_ENQUEUE, 1, 5, 1, 1, 700));
    read_counter(0, COUNT_ACCEPTED, 1);
    read_counter(0, COUNT_DROP_LEVEL + LEVEL_SUBSCRIBER, 1);
    read_counter(0, COUNT_DROP_COLOR + 1, 0);
    read_counter(0, COUNT_CONFIG, 0);
    for (int field = 0; field <= 4; field++)
      read_state(0, LEVEL_SUBSCRIBER, 5, field);
    read_state(0, LEVEL_VLAN, 1, 2);
    read_state(0, LEVEL_PORT, 1, 2);
    void'(read_config(0, register_address(REGISTER_WEIGHTS)));
    void'(read_config(0, register_address(2)));
    drain();

    // Reads of partition 7 while pipe 7 runs
    generator[7] = GENERATE_RANDOM;
    wait_cycles(20);
    for (int entry = 0; entry < 4; entry++)
      for (int field = 0; field < 4; field++)
        read_state(7, LEVEL_SUBSCRIBER, entry, field);
    read_state(7, LEVEL_VLAN, 0, 0);
    read_state(7, LEVEL_VLAN, 1, 2);
    read_state(7, LEVEL_PORT, 0, 0);
    read_state(7, LEVEL_PORT, 1, 2);
    read_state(7, LEVEL_PORT, 1, 3);
    read_counter(7, COUNT_ACCEPTED, 1);
    read_counter(7, COUNT_DEQUEUES, 1);
    read_counter(7, COUNT_DROP_LEVEL + LEVEL_SUBSCRIBER, 0);
    read_counter(7, COUNT_CLAMPS, 0);
    for (int number = 1; number <= 4; number++)
      void'(read_config(7, register_address(number)));
    void'(read_config(7, curve_address(LEVEL_SUBSCRIBER, 0, 2)));
    void'(read_config(7, curve_address(LEVEL_SUBSCRIBER, 1, 2)));
    while (source[0].size() != 0)
      sync();
    wait_cycles(20);
    generator[7] = GENERATE_NONE;
    drain();

    // Every kind of operation between enqueues in adjacent slots, in every partition
    for (int p = 0; p < PIPES; p++) begin

      // A curve write that drops the second enqueue and not the first, with averages that enqueues leave alone
      for (int level = 1; level <= 3; level++) begin
        set_state(p, level, adjacent_entry(level), 4, ADJACENT_PROFILE);
        set_state(p, level, adjacent_entry(level), 0, average_at(level, 5) >> 8);
        set_state(p, level, adjacent_entry(level), 2, average_at(level, 5));
        drain();
        between_enqueues(p, 1'b1, curve_address(level, 0, 4 * ADJACENT_PROFILE + level), curve_word(level, 0, 0, 0),
                         level);
        drain();
        if (decision_of_tag[adjacent_first[$]][2] || decision_of_tag[adjacent_second[$]][2:0] != {1'b1, 2'(level)})
          fail($sformatf("stimulus: curve write of partition %0d level %0d not seen as planned", p, level));
      end

      for (int number = 2; number <= 4; number++)
        between_enqueues(p, 1'b0, register_address(number), 32'd0, 0);
      between_enqueues(p, 1'b1, register_address(2 + p % 3), seed_value(p, 2 + p % 3), 0);
      between_enqueues(p, 1'b0, register_address(2 + p % 3), 32'd0, 0);
      between_enqueues(p, 1'b0, register_address(REGISTER_WEIGHTS), 32'd0, 0);
      between_enqueues(p, 1'b1, register_address(REGISTER_WEIGHTS), {20'd0, 4'(p % 5), 4'(1 + p % 4), 4'(8 - p)}, 0);
      between_enqueues(p, 1'b0, counter_address(COUNT_ACCEPTED, 0), 32'd0, 0);
      between_enqueues(p, 1'b1, counter_address(COUNT_ACCEPTED, 0), 32'd0, 0);
      between_enqueues(p, 1'b0, counter_address(COUNT_CONFIG, 0), 32'd0, 0);
      for (int level = 1; level <= 3; level++) begin
        between_enqueues(p, 1'b0, state_address(level, adjacent_entry(level), 0), 32'd0, 0);
        between_enqueues(p, 1'b1, state_address(level, adjacent_entry(level), 0), 32'(100 * level + p), 0);
      end
      read_registers(p);
      read_counter(p, COUNT_ACCEPTED, 0);
      read_counter(p, COUNT_DROP_LEVEL + LEVEL_PORT, 0);
      for (int level = 1; level <= 3; level++) begin
        read_state(p, level, adjacent_entry(level), 0);
        read_state(p, level, adjacent_entry(level), 2);
      end
      drain();
    end

    // Operations of partitions 1 to 7 took the slot between their events
    for (int i = 0; i < adjacent_packet.size(); i++)
      if (adjacent_partition[i] != 0
          && (slot_of_tag[adjacent_first[i]] != packet_edge[adjacent_packet[i]] + PACKET_DELAY - 1
              || slot_of_tag[adjacent_second[i]] != packet_edge[adjacent_packet[i]] + PACKET_DELAY + 1))
        fail($sformatf("stimulus: operation %0d did not fall between its enqueues", i));
    $display("FIGURE config_response_cycles %0d", max_response_latency);
  endtask

  // State writes and reads at distances 1 to 10 from events on the same entry

  function automatic int state_entry(int level, int d);
    case (level)
      LEVEL_SUBSCRIBER: return 200 + d;
      LEVEL_VLAN: return 30 + d;
      default: return d;
    endcase
  endfunction

  task automatic test_config_state();
    int packet_index [4][11][4];
    int tag_event [4][11][4];
    int distance;
    int entry;
    wait_ready();

    // Profile 1 drops at a scaled average of one
    for (int level = 1; level <= 3; level++)
      set_curve(level, level, 4 + level, 0, 0, 0);
    drain();

    // Partition L tests level L; each entry is brought to a scaled average of one
    for (int level = 1; level <= 3; level++)
      for (int d = 1; d <= 10; d++) begin
        repeat (level == LEVEL_PORT ? 4 : 1)
          push_event(level, level_event(KIND_ENQUEUE, 0, level, state_entry(level, d), MAX_LENGTH));
        push_event(level, level_event(KIND_ENQUEUE, 0, level, state_entry(level, d), 64));
      end
    drain();
    wait_cycles(12);

    for (int d = 1; d <= 10; d++)
      for (int level = 1; level <= 3; level++) begin
        entry = state_entry(level, d);

        // Profile write, then an event d slots later
        wait_ready_pair(0, level);
        packet_index[level][d][0] = write_config(level, state_address(level, entry, 4), 32'd1);
        push_idle(level, d + PACKET_DELAY);
        tag_event[level][d][0] = push_tagged(level, level_event(KIND_ENQUEUE, level, level, entry, 64));

        // An event, then a read d slots later
        wait_ready_pair(0, level);
        push_idle(level, PACKET_DELAY - 1);
        tag_event[level][d][1] = push_tagged(level, level_event(KIND_ENQUEUE, 0, level, entry, 64));
        push_idle(0, d - 1);
        packet_index[level][d][1] = read_config(level, state_address(level, entry, 0));

        // Occupancy write, then an event
        wait_ready_pair(0, level);
        packet_index[level][d][2] = write_config(level, state_address(level, entry, 0), 32'(300 + 17 * d));
        push_idle(level, d + PACKET_DELAY);
        tag_event[level][d][2] = push_tagged(level, level_event(KIND_ENQUEUE, 0, level, entry, 64));

        // An event, then an average write
        wait_ready_pair(0, level);
        push_idle(level, PACKET_DELAY - 1);
        tag_event[level][d][3] = push_tagged(level, level_event(KIND_ENQUEUE, 0, level, entry, 64));
        push_idle(0, d - 1);
        packet_index[level][d][3] = write_config(level, state_address(level, entry, 2), 32'h00A_BCDE + 32'(d));
      end
    drain();

    // What the writes and events left
    for (int level = 1; level <= 3; level++)
      for (int d = 1; d <= 10; d++) begin
        read_state(level, level, state_entry(level, d), 0);
        read_state(level, level, state_entry(level, d), 2);
        read_state(level, level, state_entry(level, d), 4);
      end

    // Occupancy read in halves across a carry
    set_state(0, LEVEL_SUBSCRIBER, 600, 0, 32'h0_FFFF);
    read_state(0, LEVEL_SUBSCRIBER, 600, 0);
    push_event(0, level_event(KIND_ENQUEUE, 0, LEVEL_SUBSCRIBER, 600, 64));
    read_state(0, LEVEL_SUBSCRIBER, 600, 1);
    read_state(0, LEVEL_SUBSCRIBER, 600, 0);
    read_state(0, LEVEL_SUBSCRIBER, 600, 1);

    // Average read in halves across a carry
    set_state(0, LEVEL_SUBSCRIBER, 601, 0, 32'h100);
    set_state(0, LEVEL_SUBSCRIBER, 601, 2, 32'h0_FFFF);
    read_state(0, LEVEL_SUBSCRIBER, 601, 2);
    push_event(0, level_event(KIND_ENQUEUE, 0, LEVEL_SUBSCRIBER, 601, 64));
    read_state(0, LEVEL_SUBSCRIBER, 601, 3);
    read_state(0, LEVEL_SUBSCRIBER, 601, 1);
    read_state(0, LEVEL_SUBSCRIBER, 601, 2);
    read_state(0, LEVEL_SUBSCRIBER, 601, 3);

    // Port occupancy read in halves across a carry
    set_state(0, LEVEL_PORT, 12, 0, 32'h0_FFFF);
    read_state(0, LEVEL_PORT, 12, 0);
    push_event(0, level_event(KIND_ENQUEUE, 0, LEVEL_PORT, 12, 64));
    read_state(0, LEVEL_PORT, 12, 1);
    read_state(0, LEVEL_PORT, 12, 0);
    read_state(0, LEVEL_PORT, 12, 1);
    drain();

    // Distances reached, and the profile write seen only from nine slots on
    for (int level = 1; level <= 3; level++)
      for (int d = 1; d <= 10; d++) begin
        for (int step = 0; step < 4; step++) begin
          if (step == 0 || step == 2)
            distance = int'(slot_of_tag[tag_event[level][d][step]] - (packet_edge[packet_index[level][d][step]] + PACKET_DELAY));
          else
            distance = int'(packet_edge[packet_index[level][d][step]] + PACKET_DELAY - slot_of_tag[tag_event[level][d][step]]);
          if (distance != d)
            fail($sformatf("level %0d step %0d at distance %0d took place %0d slots apart", level, step, d, distance));
        end
        if (decision_of_tag[tag_event[level][d][0]][2] != (d >= VISIBILITY))
          fail($sformatf("stimulus: level %0d profile write at distance %0d gives drop %0d", level, d,
                         decision_of_tag[tag_event[level][d][0]][2]));
      end
  endtask

  // Curves, draws, verdicts and their merge, weight shifts

  function automatic int verdict_entry(int level, int kind);
    case (level)
      LEVEL_SUBSCRIBER: return 10 + kind;
      LEVEL_VLAN: return 20 + kind;
      default: return 1 + kind;
    endcase
  endfunction

  function automatic logic [55:0] curve_event(int level);
    return event_word(KIND_ENQUEUE, 3, level == LEVEL_SUBSCRIBER ? 13 : 14, level == LEVEL_VLAN ? 23 : 24,
                      level == LEVEL_PORT ? 4 : 5, 64);
  endfunction

  function automatic int product_entry(int level, int half);
    case (level)
      LEVEL_SUBSCRIBER: return 700 + half;
      LEVEL_VLAN: return 90 + half;
      default: return 12 + half;
    endcase
  endfunction

  // Entries that stay empty, so that no curve with a nonzero minimum drops them
  function automatic int neutral_entry(int level);
    case (level)
      LEVEL_SUBSCRIBER: return 710;
      LEVEL_VLAN: return 95;
      default: return 14;
    endcase
  endfunction

  // Excess over the minimum that puts the product near the middle of the draws, within the scaled average
  function automatic int product_excess(int scaled, int bit_index);
    return ((50000 >> bit_index) < scaled - 10) ? (50000 >> bit_index) : scaled - 10;
  endfunction

  // Curve index bit_index is {profile, color}, and a zero length keeps the occupancy and average as set
  function automatic logic [55:0] product_event(int level, int bit_index);
    int entries [3];
    for (int other = 1; other <= 3; other++)
      entries[other - 1] = (other == level) ? product_entry(level, bit_index / 4) : neutral_entry(other);
    return event_word(KIND_ENQUEUE, bit_index % 4, entries[0], entries[1], entries[2], 0);
  endfunction

  task automatic test_curves();
    int shifts [4];
    int random_before [PIPES][3];
    int spared_before [PIPES][3];
    int index [4];
    int tag_before [4];
    int tag_after [4];
    int tag_later [4];
    int scaled;
    wait_ready();
    shifts[0] = 0;
    shifts[1] = 1;
    shifts[2] = 8;
    shifts[3] = 15;

    // Entries 0, 1 and 2 of each level use profiles 0 (accept), 1 (forced drop) and 2 (random drop)
    set_weights(4, 15, 15, 15);
    for (int level = 1; level <= 3; level++) begin
      set_curve(4, level, 4 + 2, 0, 0, 0);
      set_curve(4, level, 8 + 2, level == LEVEL_PORT ? 1023 : 4095, 0, 255);
      for (int kind = 0; kind < 3; kind++) begin
        if (kind > 0)
          set_state(4, level, verdict_entry(level, kind), 4, 32'(kind));
        scaled = (kind == 0) ? 50 : (kind == 1) ? 5 : 128;
        set_state(4, level, verdict_entry(level, kind), 2, average_at(level, scaled));
      end
    end

    // Seeds, one of them zero
    void'(write_config(4, register_address(2), 32'h1234));
    void'(write_config(4, register_address(3), 32'h0));
    void'(write_config(4, register_address(4), 32'hFFFF_BEEF));
    for (int number = 2; number <= 4; number++)
      void'(read_config(4, register_address(number)));
    drain();

    // Every combination of verdicts, three times
    repeat (3)
      for (int s = 0; s < 3; s++)
        for (int v = 0; v < 3; v++)
          for (int q = 0; q < 3; q++)
            push_event(4, event_word(KIND_ENQUEUE, 2, verdict_entry(LEVEL_SUBSCRIBER, s), verdict_entry(LEVEL_VLAN, v),
                                     verdict_entry(LEVEL_PORT, q), 64));
    drain();
    for (int number = 2; number <= 4; number++)
      void'(read_config(4, register_address(number)));
    void'(write_config(4, register_address(2), 32'h0));
    void'(write_config(4, register_address(4), 32'h0));
    void'(read_config(4, register_address(2)));
    void'(read_config(4, register_address(4)));
    drain();
    repeat (30)
      push_event(4, event_word(KIND_ENQUEUE, 2, verdict_entry(LEVEL_SUBSCRIBER, 2), verdict_entry(LEVEL_VLAN, 2),
                               verdict_entry(LEVEL_PORT, 2), 64));
    drain();
    for (int number = 2; number <= 4; number++)
      void'(read_config(4, register_address(number)));

    // A curve write seen by the event in the next slot, not by the one in its own
    set_state(4, LEVEL_SUBSCRIBER, 13, 2, average_at(LEVEL_SUBSCRIBER, 5));
    set_state(4, LEVEL_VLAN, 23, 2, average_at(LEVEL_VLAN, 5));
    set_state(4, LEVEL_PORT, 4, 2, average_at(LEVEL_PORT, 5));
    drain();
    for (int level = 1; level <= 3; level++) begin
      wait_ready_pair(0, 4);
      index[level] = write_config(4, curve_address(level, 0, 3), curve_word(level, 0, 0, 0));
      push_idle(4, PACKET_DELAY - 1);
      tag_before[level] = push_tagged(4, curve_event(level));
      push_idle(4, 1);
      tag_after[level] = push_tagged(4, curve_event(level));
      tag_later[level] = push_tagged(4, curve_event(level));
    end
    drain();
    for (int level = 1; level <= 3; level++) begin
      if (slot_of_tag[tag_before[level]] != packet_edge[index[level]] + PACKET_DELAY - 1
          || slot_of_tag[tag_after[level]] != packet_edge[index[level]] + PACKET_DELAY + 1)
        fail($sformatf("curve write at level %0d not between its events", level));
      if (decision_of_tag[tag_before[level]][2] || !decision_of_tag[tag_after[level]][2]
          || !decision_of_tag[tag_later[level]][2])
        fail($sformatf("stimulus: curve write at level %0d not seen as planned", level));
    end

    // Curve words read back in halves
    for (int level = 1; level <= 3; level++) begin
      void'(read_config(4, curve_address(level, 0, 3)));
      void'(read_config(4, curve_address(level, 1, 3)));
      void'(read_config(4, curve_address(level, 0, 10)));
      void'(read_config(4, curve_address(level, 1, 10)));
    end

    // Weight shifts 0, 1, 8 and 15 at every level
    set_state(4, LEVEL_SUBSCRIBER, 30, 0, 32'd1000);
    set_state(4, LEVEL_SUBSCRIBER, 30, 2, 32'h012_3456);
    set_state(4, LEVEL_VLAN, 30, 0, 32'd1000);
    set_state(4, LEVEL_VLAN, 30, 2, 32'h012_3456);
    set_state(4, LEVEL_PORT, 8, 0, 32'd1000);
    set_state(4, LEVEL_PORT, 8, 2, 32'h012_3456);
    for (int s = 0; s < 4; s++) begin
      set_weights(4, shifts[s], shifts[(s + 1) % 4], shifts[(s + 2) % 4]);
      drain();
      repeat (2)
        push_event(4, event_word(KIND_ENQUEUE, 0, 30, 30, 8, 1000));
      drain();
      read_state(4, LEVEL_SUBSCRIBER, 30, 2);
      read_state(4, LEVEL_VLAN, 30, 2);
      read_state(4, LEVEL_PORT, 8, 2);
    end
    read_state(4, LEVEL_SUBSCRIBER, 30, 3);
    read_state(4, LEVEL_VLAN, 30, 3);
    read_state(4, LEVEL_PORT, 8, 3);
    void'(read_config(4, register_address(REGISTER_WEIGHTS)));
    drain();

    // A product equal to the draw spares the packet, and the next draw of 128 drops it
    for (int level = 1; level <= 3; level++) begin
      set_curve(4, level, 12 + 2, level == LEVEL_PORT ? 1023 : 4095, 0, 189);
      set_state(4, level, verdict_entry(level, 5), 4, 32'd3);
      set_state(4, level, verdict_entry(level, 5), 2, average_at(level, 1));
    end
    for (int level = 1; level <= 3; level++) begin
      for (int number = 2; number <= 4; number++)
        void'(write_config(4, register_address(number), 32'h00BD));
      drain();
      tag_before[level] = push_tagged(4, event_word(KIND_ENQUEUE, 2,
                                                    verdict_entry(LEVEL_SUBSCRIBER, level == LEVEL_SUBSCRIBER ? 5 : 0),
                                                    verdict_entry(LEVEL_VLAN, level == LEVEL_VLAN ? 5 : 0),
                                                    verdict_entry(LEVEL_PORT, level == LEVEL_PORT ? 5 : 0), 64));
      tag_after[level] = push_tagged(4, event_word(KIND_ENQUEUE, 2,
                                                   verdict_entry(LEVEL_SUBSCRIBER, level == LEVEL_SUBSCRIBER ? 5 : 0),
                                                   verdict_entry(LEVEL_VLAN, level == LEVEL_VLAN ? 5 : 0),
                                                   verdict_entry(LEVEL_PORT, level == LEVEL_PORT ? 5 : 0), 64));
      drain();
      if (decision_of_tag[tag_before[level]][2] || decision_of_tag[tag_after[level]][2:0] != {1'b1, 2'(level)})
        fail($sformatf("stimulus: product equal to the draw at level %0d not as planned", level));
    end

    report_verdicts();
    expect_verdicts(4, 1);
    if (model.partition[4].mixed_drops == 0)
      fail("stimulus made no drop at several levels at once");

    // Products against the draw with one slope bit at a time, at every level of every partition
    for (int p = 0; p < PIPES; p++)
      for (int level = 1; level <= 3; level++) begin
        scaled = (level == LEVEL_PORT) ? 1000 : 4000;
        for (int half = 0; half < 2; half++) begin
          set_state(p, level, product_entry(level, half), 0, average_at(level, scaled) >> 8);
          set_state(p, level, product_entry(level, half), 2, average_at(level, scaled));
        end
        set_state(p, level, product_entry(level, 1), 4, 32'd1);
        for (int bit_index = 0; bit_index < 8; bit_index++)
          set_curve(p, level, bit_index, level == LEVEL_PORT ? 1023 : 4095,
                    scaled - product_excess(scaled, bit_index), 1 << bit_index);
      end
    drain();
    for (int p = 0; p < PIPES; p++)
      for (int level = 0; level < 3; level++) begin
        random_before[p][level] = model.partition[p].random_verdicts[level];
        spared_before[p][level] = model.partition[p].random_spared[level];
      end
    for (int p = 0; p < PIPES; p++)
      for (int level = 1; level <= 3; level++)
        for (int bit_index = 0; bit_index < 8; bit_index++)
          repeat (bit_index == 0 ? 160 : bit_index == 1 ? 80 : bit_index == 2 ? 40 : 24)
            push_event(p, product_event(level, bit_index));
    drain();
    for (int p = 0; p < PIPES; p++)
      for (int level = 0; level < 3; level++)
        if (model.partition[p].random_verdicts[level] == random_before[p][level]
            || model.partition[p].random_spared[level] == spared_before[p][level])
          fail($sformatf("stimulus: products of partition %0d level %0d not on both sides of the draw", p, level + 1));
    for (int p = 0; p < PIPES; p++)
      read_registers(p);
  endtask

  // Drops in a row at one level, with its curve at about one drop in 64 and the average held still

  localparam int DRAW_ENQUEUES = 4096;
  localparam int DRAW_ENTRY = 5;
  localparam int DRAW_MINIMUM = 100;
  localparam int DRAW_EXCESS = 8;
  localparam int DRAW_SLOPE = 128;

  // Independent draws put a drop right after 1 in 64 drops, and a one-step register about half of them.
  // At least 30 drops keep a bound of 10% clear of both.
  localparam int RUN_LEAST_DROPS = 30;
  localparam int RUN_LIMIT_PERCENT = 10;

  task automatic test_draws();
    int packet [PIPES][3];
    logic [15:0] value [3];
    int tags [PIPES][$];
    logic [18:0] seen;
    int drops;
    int repeats;
    bit previous;
    wait_ready();

    // Draw registers out of reset, before any enqueue
    for (int p = 0; p < PIPES; p++)
      for (int i = 0; i < 3; i++)
        packet[p][i] = read_config(p, register_address(2 + i));
    drain();
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < 3; i++)
        value[i] = response_of_packet.exists(packet[p][i]) ? response_of_packet[packet[p][i]][18:3] : 16'd0;
      if (value[0] == value[1] || value[0] == value[2] || value[1] == value[2])
        fail($sformatf("partition %0d reads draws %h %h %h after reset, not three different values", p, value[0],
                       value[1], value[2]));
    end

    // Partition L drops at level L alone. (a - minimum) * slope is 1,024, and with the occupancy at the
    // average's integer part, enqueues of length zero leave both in place at any weight shift.
    for (int level = 1; level <= 3; level++) begin
      set_curve(level, level, 1, level == LEVEL_PORT ? 1023 : 4095, DRAW_MINIMUM, DRAW_SLOPE);
      set_state(level, level, DRAW_ENTRY, 2, average_at(level, DRAW_MINIMUM + DRAW_EXCESS));
      set_state(level, level, DRAW_ENTRY, 0, average_at(level, DRAW_MINIMUM + DRAW_EXCESS) >> 8);
    end
    drain();

    defer_mismatches = 1;
    for (int level = 1; level <= 3; level++)
      repeat (DRAW_ENQUEUES)
        tags[level].push_back(push_tagged(level, event_word(KIND_ENQUEUE, 1, DRAW_ENTRY, DRAW_ENTRY, DRAW_ENTRY, 0)));
    drain();
    defer_mismatches = 0;

    // Drops as the pins show them
    for (int level = 1; level <= 3; level++) begin
      drops = 0;
      repeats = 0;
      previous = 0;
      foreach (tags[level][i]) begin
        seen = seen_of_tag.exists(tags[level][i]) ? seen_of_tag[tags[level][i]] : '0;
        if (seen[2] && seen[1:0] == 2'(level)) begin
          drops++;
          if (previous)
            repeats++;
        end
        previous = seen[2] && seen[1:0] == 2'(level);
      end
      $display("NOTE level %0d dropped %0d of %0d enqueues, %0d of them right after a drop", level, drops,
               DRAW_ENQUEUES, repeats);
      if (drops < RUN_LEAST_DROPS)
        fail($sformatf("level %0d dropped %0d of %0d enqueues, too few to judge runs", level, drops, DRAW_ENQUEUES));
      else if (100 * repeats > RUN_LIMIT_PERCENT * drops)
        fail($sformatf("level %0d drops come in runs: %0d of %0d drops right after a drop", level, repeats, drops));
      if (128 * drops < DRAW_ENQUEUES || 64 * drops > 3 * DRAW_ENQUEUES / 2)
        fail($sformatf("level %0d dropped %0d of %0d enqueues, not near 1 in 64", level, drops, DRAW_ENQUEUES));
    end
    if (deferred_mismatches > 0)
      fail($sformatf("%0d decisions of the draw runs differ from the model", deferred_mismatches));

    // Registers, counters and the held averages
    for (int level = 1; level <= 3; level++) begin
      read_registers(level);
      read_counter(level, COUNT_ACCEPTED, 0);
      read_counter(level, COUNT_DROP_LEVEL + level, 0);
      read_state(level, level, DRAW_ENTRY, 2);
      read_state(level, level, DRAW_ENTRY, 0);
    end
    drain();
  endtask

  // decision_ready stalls on every pipe while events keep coming

  task automatic test_stall();
    measure_latency = 0;
    check_full_rate = 0;
    wait_ready();
    for (int p = 0; p < PIPES; p++)
      set_curve(p, LEVEL_SUBSCRIBER, 1, 30, 2, 255);
    drain();

    idle_percent = 0;
    packet_percent = 10;
    for (int p = 0; p < PIPES; p++)
      generator[p] = GENERATE_RANDOM;

    // Long stalls, two pipes longer than the rest
    wait_cycles(40);
    for (int p = 0; p < PIPES; p++)
      ready_mode[p] = READY_LOW;
    wait_cycles(80);
    for (int p = 0; p < PIPES; p++)
      if (p != 3 && p != 5)
        ready_mode[p] = READY_HIGH;
    wait_cycles(70);
    ready_mode[3] = READY_HIGH;
    ready_mode[5] = READY_HIGH;
    wait_cycles(60);

    // Short stalls
    for (int p = 0; p < PIPES; p++)
      ready_mode[p] = READY_PULSES;
    wait_cycles(400);

    // Random stalls with gaps in the events
    idle_percent = 20;
    for (int p = 0; p < PIPES; p++) begin
      ready_mode[p] = READY_RANDOM;
      ready_percent[p] = (p == 7) ? 10 : (p == 0) ? 30 : 50;
    end
    wait_cycles(400);

    for (int p = 0; p < PIPES; p++) begin
      generator[p] = GENERATE_NONE;
      ready_mode[p] = READY_HIGH;
    end
    drain();
    for (int p = 0; p < PIPES; p++)
      $display("NOTE pipe %0d accepted %0d events, at most %0d outstanding", p, accepted_count[p], max_outstanding[p]);
  endtask

  // Reset alone in mid-traffic

  function automatic void mark_memories(int partition);
    set_state(partition, LEVEL_SUBSCRIBER, 0, 0, 32'd777);
    set_state(partition, LEVEL_SUBSCRIBER, SUBSCRIBERS - 1, 0, 32'd778);
    set_state(partition, LEVEL_VLAN, 0, 2, 32'h0AB_CDEF);
    set_state(partition, LEVEL_VLAN, VLAN_GROUPS - 1, 2, 32'h0FE_DCBA);
    set_state(partition, LEVEL_PORT, 0, 4, 32'd9);
    set_state(partition, LEVEL_PORT, PORTS - 1, 4, 32'd6);
    set_curve(partition, LEVEL_SUBSCRIBER, 0, 32'hABC, 32'h123, 32'h45);
    set_curve(partition, LEVEL_SUBSCRIBER, 255, 32'hABD, 32'h124, 32'h46);
    set_curve(partition, LEVEL_VLAN, 0, 32'hABE, 32'h125, 32'h47);
    set_curve(partition, LEVEL_VLAN, 255, 32'hABF, 32'h126, 32'h48);
    set_curve(partition, LEVEL_PORT, 0, 32'h3BC, 32'h123, 32'h49);
    set_curve(partition, LEVEL_PORT, 63, 32'h3BD, 32'h124, 32'h4A);
    set_weights(partition, 5, 6, 7);
    void'(write_config(partition, register_address(2), 32'h4321));
  endfunction

  function automatic void read_marks(int partition);
    read_state(partition, LEVEL_SUBSCRIBER, 0, 0);
    read_state(partition, LEVEL_SUBSCRIBER, SUBSCRIBERS - 1, 0);
    read_state(partition, LEVEL_VLAN, 0, 2);
    read_state(partition, LEVEL_VLAN, VLAN_GROUPS - 1, 2);
    read_state(partition, LEVEL_PORT, 0, 4);
    read_state(partition, LEVEL_PORT, PORTS - 1, 4);
    void'(read_config(partition, curve_address(LEVEL_SUBSCRIBER, 0, 0)));
    void'(read_config(partition, curve_address(LEVEL_SUBSCRIBER, 0, 255)));
    void'(read_config(partition, curve_address(LEVEL_VLAN, 0, 0)));
    void'(read_config(partition, curve_address(LEVEL_VLAN, 0, 255)));
    void'(read_config(partition, curve_address(LEVEL_PORT, 0, 0)));
    void'(read_config(partition, curve_address(LEVEL_PORT, 0, 63)));
    void'(read_config(partition, register_address(REGISTER_WEIGHTS)));
    void'(read_config(partition, register_address(2)));
  endfunction

  function automatic void traffic(bit on);
    idle_percent = 0;
    packet_percent = 0;
    for (int p = 0; p < PIPES; p++)
      generator[p] = on ? GENERATE_RANDOM : GENERATE_NONE;
  endfunction

  function automatic void clear_reset_transfers();
    for (int p = 0; p < PIPES; p++) begin
      entry_transfers[p] = 0;
      late_transfers[p] = 0;
    end
  endfunction

  // Events offered at the first low sample of rst_n and at the edge after it are taken, and never decided
  function automatic void expect_reset_transfers(string pulse);
    for (int p = 0; p < PIPES; p++)
      if (entry_transfers[p] == 0 || late_transfers[p] == 0)
        fail($sformatf("pipe %0d took %0d events at the first low sample of rst_n and %0d at the edge after it, in the %s",
                       p, entry_transfers[p], late_transfers[p], pulse));
  endfunction

  task automatic expect_first_offers();
    sync();
    for (int p = 0; p < PIPES; p++)
      if (!first_offer_taken[p])
        fail($sformatf("stimulus: pipe %0d offered no event when its ready rose", p));
  endtask

  function automatic int flood_subscriber(int pipe, int index);
    return 300 + 129 * index + pipe;
  endfunction

  // Four entries per level, so that each read after the pulse covers many events
  function automatic logic [55:0] flood_event(int kind, int pipe, int index);
    return event_word(kind, random_below(4), flood_subscriber(pipe, index % 4), 40 + index % 4, 4 + index % 4,
                      1 + random_below(MAX_LENGTH));
  endfunction

  // Change test_mode only while clk and scan_clk are both low, so that the clock mux makes no edge
  task automatic switch_test_mode(bit value);
    @(negedge scan_clk);
    #(period_ns * 0.05);
    if (clk)
      @(negedge clk);
    #(period_ns * 0.1);
    test_mode = value;
  endtask

  task automatic test_reset();
    int packets;
    int packet;
    longint reset_edge;
    longint sweep_cycles;
    longint test_mode_start;
    longint test_mode_cycles;
    wait_ready();

    // A one-cycle pulse in mid-traffic
    mark_memories(0);
    drain();
    traffic(1);
    wait_cycles(150);
    clear_reset_transfers();
    apply_reset(1);
    wait_ready();
    expect_reset_transfers("one-cycle pulse in mid-traffic");
    expect_first_offers();
    wait_cycles(60);
    traffic(0);
    drain();
    read_marks(0);
    drain();

    // A long reset with two pipes stalled and a packet outstanding
    mark_memories(0);
    drain();
    traffic(1);
    wait_cycles(100);
    measure_latency = 0;
    check_full_rate = 0;
    ready_mode[2] = READY_LOW;
    ready_mode[6] = READY_LOW;
    wait_cycles(40);
    packets = packets_accepted;
    read_counter(3, COUNT_ACCEPTED, 0);
    while (packets_accepted == packets)
      sync();
    wait_cycles(3);
    apply_reset(40);
    ready_mode[2] = READY_HIGH;
    ready_mode[6] = READY_HIGH;
    measure_latency = 1;
    check_full_rate = 1;
    wait_ready();
    expect_first_offers();
    wait_cycles(60);
    traffic(0);
    drain();
    read_marks(0);
    drain();

    // Two pulses, the second one during the sweep, then full rate
    mark_memories(7);
    drain();
    traffic(1);
    wait_cycles(80);
    apply_reset(1);
    wait_cycles(100);
    apply_reset(1);
    wait_ready();
    expect_first_offers();
    wait_cycles(300);
    traffic(0);
    drain();
    read_marks(7);
    read_counter(0, COUNT_ACCEPTED, 1);
    read_counter(7, COUNT_ACCEPTED, 1);
    read_counter(7, COUNT_DEQUEUES, 0);
    drain();

    // Pulses of one and three cycles with every stage of every pipe busy, first with clamping dequeues,
    // then with accepted enqueues
    apply_reset(1);
    for (int flood = 0; flood < 2; flood++) begin
      wait_ready();
      for (int p = 0; p < PIPES; p++)
        for (int i = 0; i < 80; i++)
          push_event(p, flood_event(flood == 0 ? KIND_DEQUEUE : KIND_ENQUEUE, p, i));
      wait_cycles(40);
      clear_reset_transfers();
      apply_reset(1 + 2 * flood);
      reset_edge = edge_count;

      // The same entries again, offered from the first cycle of ready
      for (int p = 0; p < PIPES; p++) begin
        if (source[p].size() == 0)
          fail($sformatf("stimulus: pipe %0d ran dry before the reset pulse", p));
        source[p].delete();
        for (int i = 0; i < 12; i++)
          push_event(p, flood_event(i % 3 == 2 ? KIND_DEQUEUE : KIND_ENQUEUE, p, i));
      end
      wait_ready();
      sweep_cycles = edge_count - reset_edge;
      expect_reset_transfers(flood == 0 ? "one-cycle pulse with every stage busy" : "three-cycle pulse with every stage busy");
      expect_first_offers();
      drain();

      // Nothing counted or committed from before the reset edge
      for (int p = 0; p < PIPES; p++) begin
        for (int k = 0; k < COUNTERS; k++)
          read_counter(p, k, 0);
        for (int i = 0; i < 4; i++) begin
          read_state(p, LEVEL_SUBSCRIBER, flood_subscriber(p, i), 0);
          read_state(p, LEVEL_VLAN, 40 + i, 0);
          read_state(p, LEVEL_PORT, 4 + i, 0);
        end
      end
      drain();
    end

    // While test_mode gives the registers to scan_clk, a sweep started on clk goes on at the scan_clk rate
    apply_reset(1);
    reset_edge = edge_count;
    wait_cycles(20);
    switch_test_mode(1'b1);
    test_mode_start = edge_count;
    for (int cycle = 0; cycle < TEST_MODE_CYCLES; cycle++) begin
      sync();
      if (event_ready != '0 || decision_valid != '0) begin
        fail($sformatf("ready %b decision_valid %b moved on clk while test_mode was high", event_ready,
                       decision_valid));
        break;
      end
    end
    switch_test_mode(1'b0);
    test_mode_cycles = edge_count - test_mode_start;
    wait_ready();
    $display("NOTE sweep of %0d cycles, and %0d around %0d with test_mode high", sweep_cycles,
             edge_count - reset_edge - test_mode_cycles, test_mode_cycles);
    if (real'(edge_count - reset_edge - test_mode_cycles) > real'(sweep_cycles) - test_mode_cycles * period_ns / 20.0)
      fail($sformatf("sweep took %0d cycles of clk around %0d with test_mode high, against %0d without",
                     edge_count - reset_edge - test_mode_cycles, test_mode_cycles, sweep_cycles));
    for (int p = 0; p < PIPES; p += 7) begin
      void'(read_config(p, curve_address(LEVEL_SUBSCRIBER, 0, 255)));
      void'(read_config(p, curve_address(LEVEL_VLAN, 1, 255)));
      void'(read_config(p, curve_address(LEVEL_PORT, 0, 63)));
      read_state(p, LEVEL_SUBSCRIBER, SUBSCRIBERS - 1, 2);
    end
    traffic(1);
    wait_cycles(60);
    traffic(0);
    drain();

    // Pulses with one configuration operation in flight, at every delay after its packet and in every partition
    for (int p = 0; p < PIPES; p++)
      for (int delay = 0; delay < 16; delay++) begin
        wait_ready();
        case ((delay + p) % 3)
          0: packet = write_config(p, register_address(REGISTER_WEIGHTS), {20'd0, 4'(delay), 4'(p), 4'(delay + 1)});
          1: packet = write_config(p, register_address(2 + p % 3), seed_value(p, 2 + p % 3));
          default: packet = read_config(p, counter_address(COUNT_CONFIG, 0));
        endcase
        while (packets_accepted <= packet)
          sync();
        wait_cycles(delay);
        apply_reset(1);
        void'(read_config(p, register_address(REGISTER_WEIGHTS)));
        void'(read_config(p, register_address(2 + p % 3)));
        read_counter(p, COUNT_CONFIG, 0);
      end
    drain();
  endtask

  // Rejected events, configuration errors, clamps and all twelve counters

  task automatic test_errors();
    wait_ready();

    // Drops of every level and color on partition 3
    set_curve(3, LEVEL_SUBSCRIBER, 0, 0, 0, 0);
    set_curve(3, LEVEL_SUBSCRIBER, 1, 0, 0, 0);
    set_curve(3, LEVEL_VLAN, 2, 0, 0, 0);
    set_curve(3, LEVEL_PORT, 3, 0, 0, 0);
    set_state(3, LEVEL_SUBSCRIBER, 41, 2, average_at(LEVEL_SUBSCRIBER, 10));
    set_state(3, LEVEL_VLAN, 51, 2, average_at(LEVEL_VLAN, 10));
    set_state(3, LEVEL_PORT, 10, 2, average_at(LEVEL_PORT, 10));

    // Occupancy near its limit at every level
    set_state(3, LEVEL_SUBSCRIBER, 40, 0, 32'hF_FFF0);
    set_state(3, LEVEL_VLAN, 50, 0, 32'hF_FF00);
    set_state(3, LEVEL_PORT, 9, 0, 32'hF_FFFF);
    drain();

    // Rejected events around normal ones on one entry, on every pipe
    for (int p = 0; p < PIPES; p++) begin
      push_event(p, event_word(KIND_ENQUEUE, 0, 7, 7, 7, MAX_LENGTH));
      push_event(p, event_word(KIND_RESERVED, 0, 7, 7, 7, MAX_LENGTH));
      if (p != 0)
        push_event(p, event_word(KIND_CONFIG, 3, 7, 7, 7, MAX_LENGTH));
      push_event(p, event_word(KIND_ENQUEUE, 1, SUBSCRIBERS, 7, 7, MAX_LENGTH));
      push_event(p, event_word(KIND_DEQUEUE, 0, 2047, 7, 7, 64));
      push_event(p, event_word(KIND_RESERVED, 3, 2047, 127, 15, 0));
      push_event(p, event_word(KIND_DEQUEUE, 2, 7, 7, 7, 640));
    end

    // Clamps at zero and at the top
    push_event(3, event_word(KIND_DEQUEUE, 0, 60, 60, 12, 640));
    push_event(3, event_word(KIND_ENQUEUE, 0, 61, 61, 13, 640));
    push_event(3, event_word(KIND_DEQUEUE, 0, 61, 61, 13, 640));
    push_event(3, event_word(KIND_ENQUEUE, 0, 62, 61, 13, 64));
    push_event(3, event_word(KIND_ENQUEUE, 0, 63, 62, 14, 640));
    push_event(3, event_word(KIND_DEQUEUE, 0, 63, 61, 14, 640));
    push_event(3, event_word(KIND_DEQUEUE, 0, 64, 63, 15, 0));
    push_event(3, event_word(KIND_ENQUEUE, 0, 40, 52, 11, MAX_LENGTH));
    push_event(3, event_word(KIND_ENQUEUE, 0, 70, 50, 11, MAX_LENGTH));
    push_event(3, event_word(KIND_ENQUEUE, 0, 71, 53, 9, 64));

    // Drops at every level and of every color
    repeat (2) begin
      push_event(3, event_word(KIND_ENQUEUE, 0, 41, 54, 11, 64));
      push_event(3, event_word(KIND_ENQUEUE, 1, 41, 54, 11, 64));
      push_event(3, event_word(KIND_ENQUEUE, 2, 42, 51, 11, 64));
      push_event(3, event_word(KIND_ENQUEUE, 3, 43, 55, 10, 64));
      push_event(3, event_word(KIND_ENQUEUE, 3, 41, 55, 11, 64));
    end
    drain();

    // Configuration errors
    void'(read_config(0, register_address(8'h00)));
    void'(read_config(0, register_address(8'h05)));
    void'(read_config(3, register_address(8'h0F)));
    void'(read_config(3, register_address(8'h28)));
    void'(read_config(3, register_address(8'hFF)));
    void'(write_config(3, register_address(8'h00), 32'hFFF));
    void'(write_config(3, register_address(8'h06), 32'h123));
    void'(write_config(3, counter_address(COUNT_ACCEPTED, 1), 32'h0));
    void'(write_config(3, counter_address(COUNT_CONFIG, 1), 32'h0));
    void'(read_config(3, state_address(LEVEL_SUBSCRIBER, SUBSCRIBERS, 0)));
    void'(read_config(3, state_address(LEVEL_SUBSCRIBER, 2047, 2)));
    void'(write_config(3, state_address(LEVEL_VLAN, VLAN_GROUPS, 0), 32'h55));
    void'(read_config(3, state_address(LEVEL_PORT, PORTS, 0)));
    void'(write_config(3, state_address(LEVEL_PORT, 100, 4), 32'h3));
    void'(read_config(3, state_address(0, 40, 0)));
    void'(write_config(3, state_address(0, 40, 0), 32'h1));
    void'(write_config(3, state_address(LEVEL_SUBSCRIBER, 40, 1), 32'hF_FFFF));
    void'(write_config(3, state_address(LEVEL_SUBSCRIBER, 40, 3), 32'hFFF_FFFF));
    void'(write_config(3, state_address(LEVEL_SUBSCRIBER, 40, 5), 32'h3FF));
    void'(write_config(3, state_address(LEVEL_VLAN, 50, 6), 32'h1));
    void'(write_config(3, state_address(LEVEL_VLAN, 50, 7), 32'h1));
    void'(read_config(3, state_address(LEVEL_VLAN, 50, 6)));
    void'(read_config(3, state_address(LEVEL_PORT, 9, 7)));
    void'(read_config(3, curve_address(0, 0, 1)));
    void'(write_config(3, curve_address(0, 0, 1), 32'h0));
    void'(write_config(3, curve_address(LEVEL_PORT, 0, 64), 32'h0));
    void'(read_config(3, curve_address(LEVEL_PORT, 0, 255)));
    void'(read_config(3, {2'd3, 16'h0001}));
    void'(write_config(3, {2'd3, 16'h4000}, 32'h1));

    // Bits that a target does not name are ignored
    void'(read_config(3, {2'(TARGET_REGISTERS), 8'hFF, 8'(REGISTER_WEIGHTS)}));
    void'(read_config(3, {2'(TARGET_CURVES), 2'(LEVEL_SUBSCRIBER), 5'h1F, 1'b0, 8'd1}));

    // Nothing changed
    for (int field = 0; field <= 5; field++)
      read_state(3, LEVEL_SUBSCRIBER, 40, field);
    read_state(3, LEVEL_VLAN, 50, 0);
    read_state(3, LEVEL_VLAN, 50, 1);
    read_state(3, LEVEL_PORT, 9, 0);
    read_state(3, LEVEL_PORT, 9, 1);
    read_state(3, LEVEL_SUBSCRIBER, 7, 0);
    read_state(5, LEVEL_SUBSCRIBER, 7, 0);
    read_state(5, LEVEL_VLAN, 7, 0);
    read_state(5, LEVEL_PORT, 7, 2);
    for (int number = 1; number <= 4; number++)
      void'(read_config(5, register_address(number)));

    // All twelve counters, then a clear
    for (int k = 0; k < COUNTERS; k++)
      read_counter(3, k, 1);
    read_counter(5, COUNT_ERRORS, 0);
    read_counter(0, COUNT_ERRORS, 0);
    read_counter(0, COUNT_CONFIG, 0);
    void'(write_config(3, counter_address(COUNT_DROP_LEVEL + LEVEL_SUBSCRIBER, 0), 32'hFFFF_FFFF));
    void'(write_config(3, counter_address(COUNT_CONFIG, 0), 32'h0));
    read_counter(3, COUNT_DROP_LEVEL + LEVEL_SUBSCRIBER, 1);
    read_counter(3, COUNT_CONFIG, 0);
    read_counter(3, COUNT_DROP_COLOR, 0);
    drain();
  endtask

  // Random traffic with configuration, stalls and few entries

  // Each counter is read before its clear, so a clear that reaches another counter shows
  function automatic void audit_counters(int partition);
    void'(read_config(partition, curve_address(LEVEL_SUBSCRIBER, 0, 255)));
    read_counter(partition, COUNT_ACCEPTED, 1);
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(partition, k, 0);
      void'(write_config(partition, counter_address(k, 0), random_word()));
    end
    for (int k = 0; k < COUNTERS; k++)
      read_counter(partition, k, 0);
  endfunction

  // Register writes with every counter running, and each register read back
  function automatic void audit_registers(int partition);
    set_weights(partition, 1 + partition % 4, 2, 3);
    for (int number = 2; number <= 4; number++)
      void'(write_config(partition, register_address(number), 32'h1111 * number + 32'(partition)));
    for (int number = 1; number <= 4; number++)
      void'(read_config(partition, register_address(number)));
  endfunction

  function automatic void read_hot_state(int partition);
    for (int index = 0; index < 8; index++) begin
      read_state(partition, LEVEL_SUBSCRIBER, hot_subscriber(index), 0);
      read_state(partition, LEVEL_SUBSCRIBER, hot_subscriber(index), 2);
    end
    for (int entry = 0; entry < 4; entry++) begin
      read_state(partition, LEVEL_VLAN, entry, 0);
      read_state(partition, LEVEL_VLAN, entry, 2);
    end
    for (int entry = 0; entry < 3; entry++) begin
      read_state(partition, LEVEL_PORT, entry, 0);
      read_state(partition, LEVEL_PORT, entry, 2);
    end
  endfunction

  task automatic test_random();
    int pick;
    int audited;
    measure_latency = 0;
    check_full_rate = 0;
    wait_ready();

    // Steep curves for every color at the subscriber level and one color at the others
    for (int p = 0; p < PIPES; p++) begin
      for (int color = 0; color < 4; color++)
        set_curve(p, LEVEL_SUBSCRIBER, color, 8 + p + 4 * color, 2 + color, 255);
      set_curve(p, LEVEL_VLAN, p % 4, 16 + p, 4, 255);
      set_curve(p, LEVEL_PORT, (p + 1) % 4, 6 + p % 4, 1, 255);
    end
    drain();

    idle_percent = 10;
    packet_percent = 45;
    for (int p = 0; p < PIPES; p++)
      generator[p] = GENERATE_RANDOM;
    for (int round = 0; round < 10; round++) begin
      for (int p = 0; p < PIPES; p++) begin
        pick = random_below(10);
        ready_mode[p] = (pick < 4) ? READY_HIGH : (pick < 7) ? READY_PULSES : READY_RANDOM;
        ready_percent[p] = 40 + random_below(56);
      end
      wait_cycles(180);
    end
    for (int p = 0; p < PIPES; p++) begin
      generator[p] = GENERATE_NONE;
      ready_mode[p] = READY_HIGH;
    end
    drain();
    report_verdicts();

    // Half of the partitions are audited, and a reset must then clear the other half
    audited = (seed % 2 == 1) ? 0 : PIPES / 2;
    for (int p = audited; p < audited + PIPES / 2; p++) begin
      audit_registers(p);
      audit_counters(p);
      read_hot_state(p);
    end
    drain();
    apply_reset(2);
    wait_ready();
    for (int p = 0; p < PIPES; p++)
      if (p < audited || p >= audited + PIPES / 2)
        for (int k = 0; k < COUNTERS; k++)
          read_counter(p, k, 0);
    drain();
  endtask

  // Registers and state read back in every partition

  // Seeds differ per register and partition, and no seed's bits cover another's
  function automatic logic [31:0] seed_value(int partition, int number);
    logic [3:0] high;
    case (number)
      2: high = 4'h9;
      3: high = 4'h6;
      default: high = 4'hC;
    endcase
    return {16'(random_word()), high, 12'(12'h2F1 * (partition + 1) + 12'h0A7 * number)};
  endfunction

  function automatic void read_registers(int partition);
    for (int number = 1; number <= 4; number++)
      void'(read_config(partition, register_address(number)));
  endfunction

  // Entries spread over every bank and over the VLAN groups
  function automatic int spread_subscriber(int partition, int index);
    return (61 * index + 13 * partition) % 960;
  endfunction

  function automatic int spread_vlan(int partition, int index);
    return (37 * index + 5 * partition) % VLAN_GROUPS;
  endfunction

  // Fields from 0 up, so that each high part follows its own low part
  function automatic void read_entry(int partition, int level, int entry, int last_field);
    for (int field = 0; field <= last_field; field++)
      read_state(partition, level, entry, field);
  endfunction

  task automatic test_readback();
    int shifts [8];
    int index;
    int number;
    wait_ready();
    shifts = '{0, 1, 2, 3, 5, 8, 12, 15};

    // Draws at reset, then each seed alone and all three read after it, before any enqueue
    for (int p = 0; p < PIPES; p++)
      read_registers(p);
    for (int p = 0; p < PIPES; p++) begin
      set_weights(p, shifts[p], shifts[(p + 3) % 8], shifts[(p + 5) % 8]);
      for (int i = 0; i < 3; i++) begin
        number = 2 + (p + (p % 2 == 0 ? i : 3 - i)) % 3;
        void'(write_config(p, register_address(number), seed_value(p, number)));
        read_registers(p);
      end
    end
    drain();

    // Wide values and profiles on every fourth port
    for (int p = 0; p < PIPES; p++)
      for (int port = 3; port < PORTS; port += 4) begin
        set_state(p, LEVEL_PORT, port, 0, 32'h3_0000 + 32'h1111 * port + 32'(p));
        set_state(p, LEVEL_PORT, port, 2, 32'h0A5_0000 + 32'h0123 * port + 32'(random_below(256)));
        set_state(p, LEVEL_PORT, port - 2, 4, 32'(port + p));
      end
    drain();

    // Four rounds over the sixteen ports, the last one with dequeues of the first round's packets
    for (int p = 0; p < PIPES; p++)
      for (int round = 0; round < 4; round++)
        for (int port = 0; port < PORTS; port++) begin
          index = (round == 3) ? port : PORTS * round + port;
          push_event(p, event_word((round == 3 && port % 2 == 0) ? KIND_DEQUEUE : KIND_ENQUEUE, random_below(4),
                                   spread_subscriber(p, index), spread_vlan(p, index), port, random_length()));
        end
    drain();

    // Every port, and a spread of VLAN groups and subscribers
    for (int p = 0; p < PIPES; p++) begin
      for (int port = 0; port < PORTS; port++)
        read_entry(p, LEVEL_PORT, port, 4);
      read_state(p, LEVEL_PORT, PORTS - 1, 5);
      for (int i = 0; i < 8; i++) begin
        read_entry(p, LEVEL_VLAN, spread_vlan(p, 7 * i + p % 7), (i % 4 == p % 4) ? 5 : 2);
        read_entry(p, LEVEL_SUBSCRIBER, spread_subscriber(p, 8 * i + p % 8), (i % 4 == p % 4) ? 5 : 2);
      end
    end
    drain();
  endtask

  // Every counter running in every partition, then writes that must clear none of them

  // A write whose address ends in counter k's low number but is no clear of it
  function automatic void write_counter_alias(int partition, int k, int kind);
    logic [7:0] number;
    number = 8'(REGISTER_COUNTER_BASE + 2 * k);
    case (kind)
      0: void'(write_config(partition, counter_address(k, 1), random_word()));
      1: void'(write_config(partition, register_address(number | 8'h40), random_word()));
      2: void'(write_config(partition, curve_address(1 + k % 3, 0, number), random_word()));
      3: void'(write_config(partition, {2'(TARGET_STATE), 2'(1 + k % 3), 6'(k % 4), number}, 32'(random_below(4096))));
      default: void'(write_config(partition, register_address(number & 8'h0F), seed_value(partition, 2 + k % 3)));
    endcase
  endfunction

  // Operations that must answer with zero data and an error, and change nothing
  function automatic void error_operations(int partition);
    void'(read_config(partition, register_address(8'h00)));
    void'(read_config(partition, register_address(8'h05 + partition)));
    void'(read_config(partition, register_address(8'h82 + partition % 3)));
    void'(write_config(partition, register_address(8'h06 + partition), random_word()));
    void'(read_config(partition, state_address(0, partition, partition % 6)));
    void'(read_config(partition, state_address(LEVEL_PORT, PORTS + partition, 0)));
    void'(read_config(partition, state_address(1 + partition % 3, partition, 6 + partition % 2)));
    void'(read_config(partition, curve_address(LEVEL_PORT, 0, 64 + partition)));
    void'(read_config(partition, {2'd3, 16'(random_word())}));
  endfunction

  task automatic test_counters();
    int cleared;
    wait_ready();

    // Curves and averages that drop at each level
    for (int p = 0; p < PIPES; p++) begin
      set_curve(p, LEVEL_SUBSCRIBER, 0, 0, 0, 0);
      set_curve(p, LEVEL_SUBSCRIBER, 1, 0, 0, 0);
      set_curve(p, LEVEL_VLAN, 2, 0, 0, 0);
      set_curve(p, LEVEL_PORT, 3, 0, 0, 0);
      set_state(p, LEVEL_SUBSCRIBER, 41, 2, average_at(LEVEL_SUBSCRIBER, 10));
      set_state(p, LEVEL_VLAN, 51, 2, average_at(LEVEL_VLAN, 10));
      set_state(p, LEVEL_PORT, 10, 2, average_at(LEVEL_PORT, 10));
    end
    drain();

    // Each partition counts a different number of each
    for (int p = 0; p < PIPES; p++)
      for (int i = 0; i < 2 + p % 3; i++) begin
        push_event(p, event_word(KIND_ENQUEUE, 3, 100 + i, 100, 5, 640));
        push_event(p, event_word(KIND_ENQUEUE, 0, 41, 54, 11, 64));
        push_event(p, event_word(KIND_ENQUEUE, 1, 41, 54, 11, 64));
        push_event(p, event_word(KIND_ENQUEUE, 2, 42, 51, 11, 64));
        push_event(p, event_word(KIND_ENQUEUE, 3, 43, 55, 10, 64));
        push_event(p, event_word(KIND_DEQUEUE, 1, 100 + i, 100, 5, 64));
        push_event(p, event_word(KIND_DEQUEUE, 2, 1010, 110, 6, 640));
        push_event(p, event_word(p == 0 ? KIND_RESERVED : KIND_CONFIG, 0, 7, 7, 7, 64));
        push_event(p, event_word(KIND_ENQUEUE, 0, SUBSCRIBERS + i, 7, 7, 64));
      end
    drain();
    for (int p = 0; p < PIPES; p++)
      for (int k = 0; k < COUNTERS; k++)
        if (model.partition[p].counter[k] == 0)
          fail($sformatf("stimulus: counter %0d of partition %0d is zero before the writes", k, p));

    for (int p = 0; p < PIPES; p++) begin

      // Register writes, and writes elsewhere that end in a counter's number
      set_weights(p, 1 + p % 4, 2, 3);
      for (int number = 2; number <= 4; number++)
        void'(write_config(p, register_address(number), seed_value(p, number)));
      for (int k = 0; k < COUNTERS; k++)
        write_counter_alias(p, k, (k + p) % 5);
      error_operations(p);
      for (int k = 0; k < COUNTERS; k++)
        read_counter(p, k, k % 4 == p % 4);

      // One clear, and the others keep counting
      cleared = (5 * p + 3) % COUNTERS;
      void'(write_config(p, counter_address(cleared, 0), random_word()));
      for (int k = 0; k < COUNTERS; k++)
        read_counter(p, k, 0);
    end
    drain();
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = 8'd0;
    event_valid = '0;
    event_data = '0;
    decision_ready = '0;
    edge_count = 0;
    failures = 0;
    armed = 0;
    low_before = 0;
    low_two_before = 0;
    defer_mismatches = 0;
    deferred_mismatches = 0;
    next_tag = 16'd1;
    apart_index = 0;
    idle_percent = 0;
    packet_percent = 0;
    measure_latency = 1;
    check_full_rate = 1;
    max_latency = 0;
    max_response_latency = 0;
    responses_pending = 0;
    last_response_edge = -1;
    last_packet_slot = -1;
    last_progress_edge = 0;
    window_start = -1;
    window_end = -1;
    packets_pushed = 0;
    packets_accepted = 0;
    for (int p = 0; p < PIPES; p++) begin
      generator[p] = GENERATE_NONE;
      ready_mode[p] = READY_HIGH;
      ready_percent[p] = 100;
      pulse_left[p] = 0;
      blocked_slot[p] = -1;
      pipe_live[p] = 0;
      first_offer_taken[p] = 0;
      spurious_reported[p] = 0;
      previous_valid[p] = 0;
      previous_ready[p] = 0;
      previous_data[p] = '0;
      window_count[p] = 0;
      accepted_count[p] = 0;
      delivered_count[p] = 0;
      max_outstanding[p] = 0;
      burst_left[p] = 0;
      burst_kind[p] = 0;
      burst_anchor[p] = 0;
      burst_step[p] = 0;
      held_kind[p] = HELD_NONE;
      entry_transfers[p] = 0;
      late_transfers[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    case (test_name)
      "workload", "hazard", "stall", "draws": watchdog_cycles = 12000;
      "reset": watchdog_cycles = 80000;
      "registers": watchdog_cycles = 40000;
      default: watchdog_cycles = 30000;
    endcase
    model = new();

    // Reset held low from the start
    reset_cycles_left = 12;
    started = 1;
    while (reset_cycles_left > 0)
      sync();

    case (test_name)
      "workload": test_workload();
      "hazard": test_hazard();
      "config_order": test_config_order();
      "config_state": test_config_state();
      "curves": test_curves();
      "stall": test_stall();
      "reset": test_reset();
      "errors": test_errors();
      "random": test_random();
      "draws": test_draws();
      "registers": begin
        test_readback();
        apply_reset(1);
        test_counters();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    wait_cycles(30);
    $display("FIGURE cycles %0d", edge_count);
    if (measure_latency)
      $display("FIGURE max_latency_cycles %0d", max_latency);
    finish_run();
  end

endmodule
