`timescale 1ns / 1ps
// Reference model of Campbell-WRED as seen at the pins and in the registers
package wred_model_pkg;

  localparam int PIPES = 8;
  localparam int SUBSCRIBERS = 1024;
  localparam int VLAN_GROUPS = 128;
  localparam int PORTS = 16;
  localparam int COUNTERS = 12;
  localparam int VISIBILITY = 9;
  localparam int DRAW_STEPS = 16;
  localparam int PACKET_DELAY = 2;
  localparam int MAX_ENTRIES = SUBSCRIBERS;

  localparam int KIND_DEQUEUE = 0;
  localparam int KIND_ENQUEUE = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_RESERVED = 3;

  localparam int LEVEL_SUBSCRIBER = 1;
  localparam int LEVEL_VLAN = 2;
  localparam int LEVEL_PORT = 3;

  localparam int TARGET_REGISTERS = 0;
  localparam int TARGET_STATE = 1;
  localparam int TARGET_CURVES = 2;

  localparam int REGISTER_WEIGHTS = 8'h01;
  localparam int REGISTER_COUNTER_BASE = 8'h10;

  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_DROP_LEVEL = 0;
  localparam int COUNT_DROP_COLOR = 4;
  localparam int COUNT_DEQUEUES = 8;
  localparam int COUNT_CLAMPS = 9;
  localparam int COUNT_ERRORS = 10;
  localparam int COUNT_CONFIG = 11;

  localparam logic [19:0] OCCUPANCY_MAX = 20'hFFFFF;
  localparam logic [31:0] CURVE_DEFAULT = 32'hFFFF_FF00;
  localparam logic [31:0] PORT_CURVE_DEFAULT = 32'h0FFF_FF00;

  typedef struct packed {
    logic [5:0]  profile;
    logic [27:0] average;
    logic [19:0] occupancy;
  } entry_t;

  typedef struct {
    longint slot;
    int     level;
    int     entry;
    entry_t value;
  } pending_t;

  // Verdict codes, ordered so that a larger code is worse
  localparam int VERDICT_ACCEPT = 0;
  localparam int VERDICT_RANDOM = 1;
  localparam int VERDICT_FORCED = 2;

  function automatic int entry_count(int level);
    case (level)
      LEVEL_SUBSCRIBER: return SUBSCRIBERS;
      LEVEL_VLAN: return VLAN_GROUPS;
      LEVEL_PORT: return PORTS;
      default: return 0;
    endcase
  endfunction

  function automatic logic [15:0] draw_reset(int level);
    case (level)
      LEVEL_SUBSCRIBER: return 16'hACE1;
      LEVEL_VLAN: return 16'h5EED;
      default: return 16'hC0DE;
    endcase
  endfunction

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[0] ^ value[2] ^ value[3] ^ value[5], value[15:1]};
  endfunction

  // Draw of the next enqueue, after every bit of the register has been replaced
  function automatic logic [15:0] next_draw(logic [15:0] value);
    logic [15:0] result;
    result = value;
    for (int step = 0; step < DRAW_STEPS; step++)
      result = lfsr_step(result);
    return result;
  endfunction

  function automatic int length_units(logic [13:0] length);
    return (int'(length) + 63) / 64;
  endfunction

  function automatic logic [63:0] entry_word(entry_t value);
    return {10'd0, value.profile, value.average, value.occupancy};
  endfunction

  // Average after one enqueue at weight shift w; both shifts truncate
  function automatic logic [27:0] moved_average(logic [27:0] average, logic [19:0] occupancy, int shift);
    longint scaled;
    longint result;
    scaled = longint'(occupancy) << 8;
    result = longint'(average) + (scaled >> shift) - (longint'(average) >> shift);
    return result[27:0];
  endfunction

  class wred_partition_model;

    entry_t exact_state [3][MAX_ENTRIES];
    entry_t visible_state [3][MAX_ENTRIES];
    pending_t pending [$];

    logic [31:0] curve [3][256];
    logic [3:0]  weight [3];
    logic [15:0] draw [3];
    logic [31:0] counter [COUNTERS];
    logic [63:0] holding;

    // What the events have exercised, for the tests to judge their own reach
    int forced_verdicts [3];
    int random_verdicts [3];
    int random_spared [3];
    int tied_drops;
    int mixed_drops;
    int clamps;

    function new();
      reset();
    endfunction

    function void reset();
      for (int level = 0; level < 3; level++) begin
        for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
          exact_state[level][entry] = '0;
          visible_state[level][entry] = '0;
        end
        for (int index = 0; index < 256; index++)
          curve[level][index] = (level == 2) ? PORT_CURVE_DEFAULT : CURVE_DEFAULT;
        weight[level] = 4'd0;
        draw[level] = draw_reset(level + 1);
        forced_verdicts[level] = 0;
        random_verdicts[level] = 0;
        random_spared[level] = 0;
      end
      pending.delete();
      for (int k = 0; k < COUNTERS; k++)
        counter[k] = 32'd0;
      holding = 64'd0;
      tied_drops = 0;
      mixed_drops = 0;
      clamps = 0;
    endfunction

    // Make visible every commit that a read in this slot sees
    function void settle(longint slot);
      while (pending.size() > 0 && pending[0].slot <= slot - VISIBILITY) begin
        visible_state[pending[0].level - 1][pending[0].entry] = pending[0].value;
        void'(pending.pop_front());
      end
    endfunction

    function void commit(longint slot, int level, int entry, entry_t value);
      pending_t write;
      exact_state[level - 1][entry] = value;
      write.slot = slot;
      write.level = level;
      write.entry = entry;
      write.value = value;
      pending.push_back(write);
    endfunction

    function int verdict(int level, int entry, int color);
      entry_t seen;
      logic [31:0] word;
      int index;
      int scaled;
      int maximum;
      int minimum;
      int slope;
      seen = visible_state[level - 1][entry];
      if (level == LEVEL_PORT) begin
        index = {seen.profile[3:0], color[1:0]};
        word = curve[2][index];
        scaled = int'(seen.average[27:18]);
        maximum = int'(word[27:18]);
        minimum = int'(word[17:8]);
      end else begin
        index = {seen.profile, color[1:0]};
        word = curve[level - 1][index];
        scaled = int'(seen.average[27:16]);
        maximum = int'(word[31:20]);
        minimum = int'(word[19:8]);
      end
      slope = int'(word[7:0]);
      if (scaled < minimum)
        return VERDICT_ACCEPT;
      if (scaled > maximum) begin
        forced_verdicts[level - 1]++;
        return VERDICT_FORCED;
      end
      if ((scaled - minimum) * slope > int'(draw[level - 1])) begin
        random_verdicts[level - 1]++;
        return VERDICT_RANDOM;
      end
      if (scaled > minimum && slope != 0)
        random_spared[level - 1]++;
      return VERDICT_ACCEPT;
    endfunction

    function logic [18:0] process_event(longint slot, logic [55:0] data);
      int kind;
      int color;
      int entries [3];
      int units;
      logic [15:0] tag;
      int worst;
      int worst_level;
      int dropping;
      int result [3];
      bit accepted;
      bit clamped;
      entry_t value;
      longint sum;

      kind = int'(data[55:54]);
      color = int'(data[53:52]);
      entries[0] = int'(data[51:41]);
      entries[1] = int'(data[40:34]);
      entries[2] = int'(data[33:30]);
      units = length_units(data[29:16]);
      tag = data[15:0];
      settle(slot);

      // Rejected events keep their tag. A packet never gets here, so kind 2 came on pipes 1 to 7.
      if (kind == KIND_RESERVED || kind == KIND_CONFIG || entries[0] >= SUBSCRIBERS) begin
        counter[COUNT_ERRORS]++;
        return {tag, 1'b1, 2'd0};
      end

      clamped = 0;

      if (kind == KIND_DEQUEUE) begin
        // A clamp is counted only when the result would fall below zero, not when it ends at zero
        for (int level = 1; level <= 3; level++) begin
          value = exact_state[level - 1][entries[level - 1]];
          if (int'(value.occupancy) < units) begin
            value.occupancy = '0;
            clamped = 1;
          end else begin
            value.occupancy = value.occupancy - 20'(units);
          end
          commit(slot, level, entries[level - 1], value);
        end
        counter[COUNT_DEQUEUES]++;
        if (clamped) begin
          counter[COUNT_CLAMPS]++;
          clamps++;
        end
        return {tag, 1'b0, 2'd0};
      end

      // Verdicts from the visible state and this slot's draws
      worst = VERDICT_ACCEPT;
      worst_level = 0;
      dropping = 0;
      for (int level = 1; level <= 3; level++) begin
        result[level - 1] = verdict(level, entries[level - 1], color);
        if (result[level - 1] != VERDICT_ACCEPT)
          dropping++;
        if (result[level - 1] != VERDICT_ACCEPT && result[level - 1] >= worst) begin
          if (result[level - 1] == worst)
            tied_drops++;
          worst = result[level - 1];
          worst_level = level;
        end
      end
      if (dropping > 1)
        mixed_drops++;
      accepted = (worst == VERDICT_ACCEPT);
      for (int level = 0; level < 3; level++)
        draw[level] = next_draw(draw[level]);

      // Commit from the exact state
      for (int level = 1; level <= 3; level++) begin
        value = exact_state[level - 1][entries[level - 1]];
        value.average = moved_average(value.average, value.occupancy, int'(weight[level - 1]));
        if (accepted) begin
          sum = longint'(value.occupancy) + longint'(units);
          if (sum > longint'(OCCUPANCY_MAX)) begin
            value.occupancy = OCCUPANCY_MAX;
            clamped = 1;
          end else begin
            value.occupancy = sum[19:0];
          end
        end
        commit(slot, level, entries[level - 1], value);
      end

      if (accepted) begin
        counter[COUNT_ACCEPTED]++;
      end else begin
        counter[COUNT_DROP_LEVEL + worst_level]++;
        counter[COUNT_DROP_COLOR + color]++;
      end
      if (clamped) begin
        counter[COUNT_CLAMPS]++;
        clamps++;
      end
      return {tag, ~accepted, accepted ? 2'd0 : 2'(worst_level)};
    endfunction

    // One configuration operation in its slot; returns the response word
    function logic [18:0] process_config(longint slot, bit write, logic [17:0] address, logic [31:0] data);
      int target;
      int level;
      int entry;
      int field;
      int index;
      int number;
      int k;
      bit error;
      bit cleared_own;
      logic [15:0] read_data;
      entry_t value;

      target = int'(address[17:16]);
      level = int'(address[15:14]);
      entry = int'(address[13:3]);
      field = int'(address[2:0]);
      index = int'(address[7:0]);
      number = int'(address[7:0]);
      error = 0;
      cleared_own = 0;
      read_data = '0;
      settle(slot);

      case (target)
        TARGET_REGISTERS: begin
          if (number == REGISTER_WEIGHTS) begin
            if (write) begin
              weight[0] = data[3:0];
              weight[1] = data[7:4];
              weight[2] = data[11:8];
            end else begin
              read_data = {4'd0, weight[2], weight[1], weight[0]};
            end
          end else if (number >= 2 && number <= 4) begin
            if (write)
              draw[number - 2] = (data[15:0] == 16'd0) ? draw_reset(number - 1) : data[15:0];
            else
              read_data = draw[number - 2];
          end else if (number >= REGISTER_COUNTER_BASE && number < REGISTER_COUNTER_BASE + 2 * COUNTERS) begin
            k = (number - REGISTER_COUNTER_BASE) / 2;
            if (number % 2 == 0) begin
              // A clear of counter 11 leaves it at zero, without counting the clear itself
              if (write) begin
                counter[k] = 32'd0;
                cleared_own = (k == COUNT_CONFIG);
              end else begin
                read_data = counter[k][15:0];
                holding = {32'd0, counter[k]};
              end
            end else begin
              // Any high part returns the holding register, whichever counter it names
              if (write)
                error = 1;
              else
                read_data = holding[31:16];
            end
          end else begin
            error = 1;
          end
        end

        TARGET_STATE: begin
          if (level == 0 || entry >= entry_count(level)) begin
            error = 1;
          end else if (write) begin
            value = exact_state[level - 1][entry];
            case (field)
              0: value.occupancy = data[19:0];
              2: value.average = data[27:0];
              4: value.profile = (level == LEVEL_PORT) ? {2'd0, data[3:0]} : data[5:0];
              default: error = 1;
            endcase
            if (!error)
              commit(slot, level, entry, value);
          end else begin
            value = exact_state[level - 1][entry];
            case (field)
              0: begin
                read_data = value.occupancy[15:0];
                holding = entry_word(value);
              end
              1: read_data = {12'd0, holding[19:16]};
              2: begin
                read_data = value.average[15:0];
                holding = entry_word(value);
              end
              3: read_data = {4'd0, holding[47:36]};
              4: read_data = {10'd0, value.profile};
              5: read_data = 16'd0;
              default: error = 1;
            endcase
          end
        end

        TARGET_CURVES: begin
          if (level == 0 || (level == LEVEL_PORT && index >= 64)) begin
            error = 1;
          end else if (write) begin
            curve[level - 1][index] = (level == LEVEL_PORT) ? {4'd0, data[27:0]} : data;
          end else if (address[8] == 1'b0) begin
            read_data = curve[level - 1][index][15:0];
            holding = {32'd0, curve[level - 1][index]};
          end else begin
            read_data = holding[31:16];
          end
        end

        default: error = 1;
      endcase

      // An operation with an error returns no data and is not counted
      if (error)
        return {16'd0, 1'b1, 2'd0};
      if (!cleared_own)
        counter[COUNT_CONFIG]++;
      return {write ? 16'd0 : read_data, 1'b0, 2'd0};
    endfunction

  endclass

  // The whole block: one partition model per pipe and the packet decoder's routing
  class wred_model;

    wred_partition_model partition [PIPES];

    function new();
      for (int p = 0; p < PIPES; p++)
        partition[p] = new();
    endfunction

    function void reset();
      for (int p = 0; p < PIPES; p++)
        partition[p].reset();
    endfunction

    static function bit is_packet(int pipe, logic [55:0] data);
      return pipe == 0 && data[55:54] == 2'(KIND_CONFIG);
    endfunction

    function logic [18:0] accept_event(int pipe, longint slot, logic [55:0] data);
      return partition[pipe].process_event(slot, data);
    endfunction

    // A packet accepted on pipe 0 in slot n acts on its partition in slot n + 2. Call this only after the
    // events of slot n + 1, since their commits come first.
    function logic [18:0] accept_packet(longint slot, logic [55:0] data);
      return partition[int'(data[52:50])].process_config(slot + PACKET_DELAY, data[53], data[49:32], data[31:0]);
    endfunction

  endclass

endpackage
