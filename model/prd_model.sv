package prd_model_pkg;

  localparam int MAX_POSITIONS = 36864;
  localparam int POSITIONS_PER_UNIT = 144;
  localparam int DEPTH = 48;

  localparam logic [11:0] ADDR_CONFIG   = 12'h000;
  localparam logic [11:0] ADDR_SECTOR   = 12'h004;
  localparam logic [11:0] ADDR_THRESH_A = 12'h008;
  localparam logic [11:0] ADDR_THRESH_B = 12'h00C;
  localparam logic [11:0] ADDR_TAPS_A   = 12'h010;
  localparam logic [11:0] ADDR_TAPS_B   = 12'h014;
  localparam logic [11:0] ADDR_STATUS   = 12'h018;

  localparam logic [31:0] SECTOR_DEFAULT   = 32'h0000_00FF;
  localparam logic [31:0] THRESH_A_DEFAULT = 32'h8765_4321;
  localparam logic [31:0] THRESH_B_DEFAULT = 32'h0FED_CBA9;
  localparam logic [31:0] TAPS_A_DEFAULT   = 32'h0004_0804;
  localparam logic [31:0] TAPS_B_DEFAULT   = 32'h0000_0000;

  typedef enum int {WAIT_SECTOR, IDLE, READ, DROP} input_state_t;

  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic        user;
  } beat_t;

  // pin rule of one position
  function automatic void pin_rule(input int count1, input int reads, input int threshold,
                                   output bit pinned, output bit value);
    int count0;
    count0 = reads - count1;
    pinned = 0;
    value = 0;
    if (count1 >= threshold && count1 > count0) begin
      pinned = 1;
      value = 1;
    end else if (count0 >= threshold && count0 > count1) begin
      pinned = 1;
    end
  endfunction

  function automatic int tap_value(input logic [5:0] field);
    return int'(signed'(field));
  endfunction

  // expected sample of branch j, j[0] the newest bit
  function automatic int expected_sample(input int taps[5], input int j);
    int sum;
    sum = 0;
    for (int k = 0; k < 5; k++)
      sum += taps[k] * (((j >> k) & 1) ? 1 : -1);
    return sum;
  endfunction

  function automatic int branch_metric(input int sample, input int expected);
    int diff;
    diff = sample - expected;
    return (diff * diff > 63) ? 63 : diff * diff;
  endfunction

  // a beats b under the 10-bit modulo compare
  function automatic bit beats(input int a, input bit a_valid, input int b, input bit b_valid);
    if (!a_valid)
      return 0;
    if (!b_valid)
      return 1;
    return ((a - b) & 1023) >= 512;
  endfunction

  // whole-sector trellis with pinned branches excluded
  function automatic void trellis(input int positions, input int taps[5],
                                  input byte sample[], input bit pinned[], input bit value[],
                                  output bit decision[]);
    int expected[32];
    int metric[16], next_metric[16];
    bit valid[16], next_valid[16];
    longint unsigned survivor[16], next_survivor[16];
    longint unsigned survivor_mask;
    int best;

    decision = new[positions];
    survivor_mask = (64'd1 << DEPTH) - 1;
    for (int j = 0; j < 32; j++)
      expected[j] = expected_sample(taps, j);
    for (int s = 0; s < 16; s++) begin
      metric[s] = 0;
      valid[s] = 1;
      survivor[s] = 0;
    end

    for (int t = 0; t < positions; t++) begin
      for (int s_new = 0; s_new < 16; s_new++) begin
        int candidate[2];
        bit candidate_valid[2];
        int from[2];
        int p;
        bit new_bit;
        new_bit = s_new & 1;
        for (int q = 0; q < 2; q++) begin
          int j;
          from[q] = (q << 3) | (s_new >> 1);
          j = (q << 4) | s_new;
          candidate[q] = (metric[from[q]] + branch_metric(sample[t], expected[j])) & 1023;
          candidate_valid[q] = valid[from[q]] && !(pinned[t] && new_bit != value[t]);
        end
        p = beats(candidate[1], candidate_valid[1], candidate[0], candidate_valid[0]) ? 1 : 0;
        next_metric[s_new] = candidate[p];
        next_valid[s_new] = candidate_valid[p];
        next_survivor[s_new] = ((survivor[from[p]] << 1) | new_bit) & survivor_mask;
      end
      metric = next_metric;
      valid = next_valid;
      survivor = next_survivor;

      best = -1;
      for (int s = 0; s < 16; s++)
        if (valid[s] && (best < 0 || beats(metric[s], 1, metric[best], 1)))
          best = s;

      if (t >= DEPTH - 1 && t < positions - 1)
        decision[t - (DEPTH - 1)] = survivor[best][DEPTH - 1];
      else if (t == positions - 1)
        for (int i = 0; i < DEPTH; i++)
          decision[positions - 1 - i] = survivor[best][i];
    end
  endfunction

  class prd_model;

    // registers
    logic [7:0]  sector_units_m1;
    logic [31:0] thresh_a, thresh_b, taps_a, taps_b;
    bit          frame_err, overflow;

    // sector state
    input_state_t state;
    int          reads;
    int          positions;
    int          beat_index;
    bit          first_read;
    byte unsigned count1[];
    int          read_taps[5];
    int          read_threshold[16];

    // latest read
    bit          hard[];
    byte         sample[];

    // spans of the latest rerun
    int          spans;
    int          span_steps;
    int          longest_span;
    int          span_rows;
    int          last_span_row;
    int          disputed_positions;

    // results
    beat_t       result[$];
    int          frame_errors;
    bit          checked_pins_ok;
    logic [31:0] current_data;

    function new();
      count1 = new[MAX_POSITIONS];
      hard = new[MAX_POSITIONS];
      sample = new[MAX_POSITIONS];
      reset();
    endfunction

    function void reset();
      sector_units_m1 = SECTOR_DEFAULT[7:0];
      thresh_a = THRESH_A_DEFAULT;
      thresh_b = THRESH_B_DEFAULT;
      taps_a = TAPS_A_DEFAULT;
      taps_b = TAPS_B_DEFAULT;
      frame_err = 0;
      overflow = 0;
      state = WAIT_SECTOR;
      reads = 0;
      positions = 0;
      beat_index = 0;
      first_read = 0;
      result.delete();
    endfunction

    // registers as seen over APB
    function bit mapped(input logic [11:0] addr);
      logic [11:0] word;
      word = {addr[11:2], 2'b00};
      return word <= ADDR_STATUS;
    endfunction

    function void write_reg(input logic [11:0] addr, input logic [31:0] data);
      case ({addr[11:2], 2'b00})
        ADDR_SECTOR:   sector_units_m1 = data[7:0];
        ADDR_THRESH_A: thresh_a = data;
        ADDR_THRESH_B: thresh_b = {4'b0, data[27:0]};
        ADDR_TAPS_A:   taps_a = data & 32'h3F3F_3F3F;
        ADDR_TAPS_B:   taps_b = data & 32'h0000_003F;
        ADDR_STATUS: begin
          if (data[0])
            frame_err = 0;
          if (data[1])
            overflow = 0;
        end
        default: ;
      endcase
    endfunction

    // BUSY is left to the caller because it depends on timing
    function logic [31:0] read_reg(input logic [11:0] addr, input int lanes);
      case ({addr[11:2], 2'b00})
        ADDR_CONFIG:   return lanes;
        ADDR_SECTOR:   return {24'b0, sector_units_m1};
        ADDR_THRESH_A: return thresh_a;
        ADDR_THRESH_B: return thresh_b;
        ADDR_TAPS_A:   return taps_a;
        ADDR_TAPS_B:   return taps_b;
        ADDR_STATUS:   return {24'b0, 4'(reads), 2'b0, overflow, frame_err};
        default:       return 0;
      endcase
    endfunction

    function int threshold_of(input int n);
      if (n <= 8)
        return (thresh_a >> (4 * (n - 1))) & 15;
      return (thresh_b >> (4 * (n - 9))) & 15;
    endfunction

    function int beats_per_read();
      return positions / 4;
    endfunction

    // first beat of a read
    function void start_read(input bit new_sector);
      first_read = new_sector;
      if (new_sector)
        positions = (int'(sector_units_m1) + 1) * POSITIONS_PER_UNIT;
      read_taps[0] = tap_value(taps_a[5:0]);
      read_taps[1] = tap_value(taps_a[13:8]);
      read_taps[2] = tap_value(taps_a[21:16]);
      read_taps[3] = tap_value(taps_a[29:24]);
      read_taps[4] = tap_value(taps_b[5:0]);
      for (int n = 1; n <= 15; n++)
        read_threshold[n] = threshold_of(n);
      beat_index = 0;
      state = READ;
    endfunction

    function void framing_error(input logic last, input logic user);
      frame_err = 1;
      frame_errors++;
      reads = 0;
      if (user) begin
        start_read(1);
        store_beat_fields();
      end else if (last)
        state = WAIT_SECTOR;
      else
        state = DROP;
    endfunction

    function void store_beat_fields();
      for (int i = 0; i < 4; i++) begin
        int p;
        p = 4 * beat_index + i;
        sample[p] = byte'(signed'(current_data[8*i +: 6]));
        hard[p] = current_data[8*i + 6];
      end
    endfunction

    // one accepted input beat; returns 1 when it completes a read
    function bit accept_beat(input logic [31:0] data, input logic last, input logic user);
      current_data = data;
      case (state)
        WAIT_SECTOR: begin
          if (!user)
            return 0;
          start_read(1);
        end
        IDLE: start_read(user);
        DROP: begin
          if (last)
            state = WAIT_SECTOR;
          return 0;
        end
        READ: begin
          beat_index++;
          if (user) begin
            framing_error(last, user);
            return 0;
          end
        end
      endcase

      if (last && beat_index < beats_per_read() - 1) begin
        framing_error(last, 0);
        return 0;
      end
      store_beat_fields();
      if (beat_index < beats_per_read() - 1)
        return 0;
      if (!last) begin
        framing_error(last, 0);
        return 0;
      end

      finish_read();
      state = IDLE;
      return 1;
    endfunction

    // spans and lane steps as the scheduler hands them out
    function void count_spans(input bit pinned[]);
      int first, last, pinned_run;
      spans = 0;
      span_steps = 0;
      longest_span = 0;
      span_rows = 0;
      disputed_positions = 0;
      first = -1;
      last = -1;
      pinned_run = 0;
      for (int p = 0; p < positions; p++) begin
        if (pinned[p]) begin
          pinned_run++;
          if (pinned_run == 4 && first >= 0) begin
            close_span(first, last, p);
            first = -1;
          end
        end else begin
          if (first < 0)
            first = (p < 4) ? 0 : p;
          last = p;
          pinned_run = 0;
          disputed_positions++;
        end
      end
      if (first >= 0)
        close_span(first, positions - 1, positions - 1);
    endfunction

    // the loop steps first to last, the tail runs on to touched; rows shared by two spans count once
    function void close_span(input int first, input int last, input int touched);
      int first_row;
      first_row = first / 18;
      if (spans > 0 && first_row == last_span_row)
        first_row++;
      span_rows += touched / 18 - first_row + 1;
      last_span_row = touched / 18;
      spans++;
      span_steps += last - first + 1;
      if (last - first + 1 > longest_span)
        longest_span = last - first + 1;
    endfunction

    // vote, pin, rerun and build the result beats
    function void finish_read();
      bit pinned[], value[], decision[];
      int threshold;
      pinned = new[positions];
      value = new[positions];

      if (first_read) begin
        reads = 1;
        for (int p = 0; p < positions; p++)
          count1[p] = hard[p];
      end else if (reads < 15) begin
        reads++;
        for (int p = 0; p < positions; p++)
          count1[p] += hard[p];
      end else
        overflow = 1;

      threshold = read_threshold[reads];
      for (int p = 0; p < positions; p++)
        pin_rule(count1[p], reads, threshold, pinned[p], value[p]);

      count_spans(pinned);
      trellis(positions, read_taps, sample, pinned, value, decision);

      checked_pins_ok = 1;
      for (int p = 0; p < positions; p++)
        if (pinned[p] && decision[p] != value[p])
          checked_pins_ok = 0;

      for (int o = 0; o < positions / 16; o++) begin
        beat_t b;
        b.data = 0;
        for (int j = 0; j < 16; j++) begin
          int p;
          p = 16 * o + j;
          b.data[2*j] = pinned[p] ? value[p] : decision[p];
          b.data[2*j + 1] = pinned[p];
        end
        b.user = (o == 0);
        b.last = (o == positions / 16 - 1);
        result.push_back(b);
      end
    endfunction

  endclass

endpackage
