// Reference model of one chain and the testbench's configuration types
package dstx_tb_pkg;

  import dstx_coef_pkg::*;

  localparam int HB1_TAPS = 31;
  localparam int PREFILL = 64;
  localparam int NEVER = 32'h3fff_ffff;

  localparam longint F1 = 64'sd1 << 17;
  localparam longint F2 = 64'sd1 << 20;
  localparam longint F3 = 64'sd1 << 22;

  typedef struct packed {
    logic signed [15:0] coef_a;
    logic signed [15:0] coef_b;
    logic signed [15:0] coef_c;
    logic signed [15:0] coef_d;
    logic signed [17:0] offset_i;
    logic signed [17:0] offset_q;
    logic               enable;
    logic               status_clear;
  } tile_config_t;

  typedef struct packed {
    logic [7:0][6:0] delay;
    logic [7:0]      chain_enable;
    logic            run;
    logic            flag_clear;
  } top_config_t;

  function automatic tile_config_t tile_default();
    tile_config_t value;
    value.coef_a = 16'sd16384;
    value.coef_b = '0;
    value.coef_c = '0;
    value.coef_d = 16'sd16384;
    value.offset_i = '0;
    value.offset_q = '0;
    value.enable = 1'b1;
    value.status_clear = 1'b0;
    return value;
  endfunction

  function automatic top_config_t top_default();
    top_config_t value;
    value.delay = '0;
    value.chain_enable = 8'hff;
    value.run = 1'b0;
    value.flag_clear = 1'b0;
    return value;
  endfunction

  // Clock gates and their pulses, kept by the monitor in each gate cell
  string gate_names [$];
  int    gate_pulses [$];

  function automatic int gate_register(string name);
    gate_names.push_back(name);
    gate_pulses.push_back(0);
    return gate_names.size() - 1;
  endfunction

  function automatic void gate_pulse(int index);
    gate_pulses[index]++;
  endfunction

  function automatic longint sat18(longint value);
    if (value > 131071) begin
      return 131071;
    end
    if (value < -131072) begin
      return -131072;
    end
    return value;
  endfunction

  // Tile model
  // One frame's sample gives the lane's four nibbles of that frame, cycle j in
  // bits 4j+3..4j. The object is created at a core reset release.
  class dstx_chain_model;

    tile_config_t settings;
    longint       history [3][2][16];
    longint       pairs [3][9];
    int           pair_count [3];
    longint       s1 [2];
    longint       s2 [2];
    longint       s3 [2];
    bit           overload [2];
    bit           quiet;
    logic [1:0]   flag_trace [4];

    function new();
      pair_count[0] = (HB1_TAPS + 1) / 4;
      pair_count[1] = 3;
      pair_count[2] = 2;
      for (int j = 1; j <= 8; j++) begin
        pairs[0][j] = longint'(hb1_coef(HB1_TAPS, j - 1));
        pairs[1][j] = longint'(hb2_coef(HB2_TAPS, j - 1));
        pairs[2][j] = longint'(hb3_coef(HB3_TAPS, j - 1));
      end
      settings = tile_default();
      overload[0] = 1'b0;
      overload[1] = 1'b0;
      clear();
    endfunction

    function void clear();
      for (int stage = 0; stage < 3; stage++) begin
        for (int rail = 0; rail < 2; rail++) begin
          for (int i = 0; i < 16; i++) begin
            history[stage][rail][i] = 0;
          end
        end
      end
      for (int rail = 0; rail < 2; rail++) begin
        s1[rail] = 0;
        s2[rail] = 0;
        s3[rail] = 0;
      end
      quiet = 1'b1;
    endfunction

    function void copy_from(dstx_chain_model other);
      settings = other.settings;
      history = other.history;
      s1 = other.s1;
      s2 = other.s2;
      s3 = other.s3;
      overload = other.overload;
      quiet = other.quiet;
    endfunction

    function bit same_as(dstx_chain_model other);
      if (settings != other.settings) begin
        return 1'b0;
      end
      if (s1 != other.s1 || s2 != other.s2 || s3 != other.s3) begin
        return 1'b0;
      end
      if (overload != other.overload || quiet != other.quiet) begin
        return 1'b0;
      end
      return history == other.history;
    endfunction

    function void halfband(int stage, int rail, longint sample, output longint even, output longint odd);
      int     count;
      longint sum;
      count = pair_count[stage];
      for (int i = 2 * count - 1; i > 0; i--) begin
        history[stage][rail][i] = history[stage][rail][i - 1];
      end
      history[stage][rail][0] = sample;
      even = history[stage][rail][count];
      sum = 0;
      for (int j = 1; j <= count; j++) begin
        sum += pairs[stage][j] * (history[stage][rail][count - j] + history[stage][rail][count - 1 + j]);
      end
      odd = sat18((sum + 16384) >>> 15);
    endfunction

    function longint clamp(longint value, int bits, inout bit clamped);
      longint high;
      longint low;
      high = (64'sd1 <<< (bits - 1)) - 1;
      low = -(64'sd1 <<< (bits - 1));
      if (value > high) begin
        clamped = 1'b1;
        return high;
      end
      if (value < low) begin
        clamped = 1'b1;
        return low;
      end
      return value;
    endfunction

    // Two decisions per cycle, saturated once at the registers
    function void modulate(int rail, longint u0, longint u1, output bit first, output bit second);
      longint v0;
      longint v1;
      longint t3;
      longint n1;
      longint n2;
      longint n3;
      bit     clamped;
      v0 = (s3[rail] >= 0) ? 1 : -1;
      t3 = s3[rail] + s2[rail] - v0 * F3;
      v1 = (t3 >= 0) ? 1 : -1;
      n1 = s1[rail] + u0 + u1 - (v0 + v1) * F1;
      n2 = s2[rail] + 2 * s1[rail] + u0 - v0 * (F1 + F2) - v1 * F2;
      n3 = s3[rail] + 2 * s2[rail] + s1[rail] - v0 * (F2 + F3) - v1 * F3;
      clamped = 1'b0;
      s1[rail] = clamp(n1, 21, clamped);
      s2[rail] = clamp(n2, 24, clamped);
      s3[rail] = clamp(n3, 25, clamped);
      if (clamped) begin
        overload[rail] = 1'b1;
      end
      if (settings.status_clear) begin
        overload[rail] = 1'b0;
      end
      first = (v0 > 0);
      second = (v1 > 0);
    endfunction

    function logic [15:0] step_frame(logic signed [15:0] in_i, logic signed [15:0] in_q);
      longint      corrected [2];
      longint      hb1_out [2][2];
      longint      hb2_out [2][4];
      longint      hb3_out [2][8];
      bit          first [2];
      bit          second [2];
      logic [15:0] nibbles;

      if (!settings.enable) begin
        clear();
        if (settings.status_clear) begin
          overload[0] = 1'b0;
          overload[1] = 1'b0;
        end
        for (int cycle = 0; cycle < 4; cycle++) begin
          flag_trace[cycle] = {overload[1], overload[0]};
        end
        return 16'h0000;
      end

      // IQ correction
      corrected[0] = sat18((longint'(settings.coef_a) * longint'(in_i) + longint'(settings.coef_b) * longint'(in_q)
                            + (longint'(settings.offset_i) <<< 12) + 2048) >>> 12);
      corrected[1] = sat18((longint'(settings.coef_c) * longint'(in_i) + longint'(settings.coef_d) * longint'(in_q)
                            + (longint'(settings.offset_q) <<< 12) + 2048) >>> 12);

      // Half-band chain, skipped while every history is zero
      if (quiet && corrected[0] == 0 && corrected[1] == 0) begin
        for (int rail = 0; rail < 2; rail++) begin
          for (int n = 0; n < 8; n++) begin
            hb3_out[rail][n] = 0;
          end
        end
      end else begin
        quiet = 1'b0;
        for (int rail = 0; rail < 2; rail++) begin
          halfband(0, rail, corrected[rail], hb1_out[rail][0], hb1_out[rail][1]);
          for (int n = 0; n < 2; n++) begin
            halfband(1, rail, hb1_out[rail][n], hb2_out[rail][2 * n], hb2_out[rail][2 * n + 1]);
          end
          for (int n = 0; n < 4; n++) begin
            halfband(2, rail, hb2_out[rail][n], hb3_out[rail][2 * n], hb3_out[rail][2 * n + 1]);
          end
        end
        if (corrected[0] == 0 && corrected[1] == 0) begin
          quiet = 1'b1;
          for (int stage = 0; stage < 3; stage++) begin
            for (int rail = 0; rail < 2; rail++) begin
              for (int i = 0; i < 16; i++) begin
                if (history[stage][rail][i] != 0) begin
                  quiet = 1'b0;
                end
              end
            end
          end
        end
      end

      // Modulators and mixer
      for (int cycle = 0; cycle < 4; cycle++) begin
        modulate(0, hb3_out[0][2 * cycle], hb3_out[0][2 * cycle + 1], first[0], second[0]);
        modulate(1, hb3_out[1][2 * cycle], hb3_out[1][2 * cycle + 1], first[1], second[1]);
        nibbles[4 * cycle +: 4] = {~second[1], ~second[0], first[1], first[0]};
        flag_trace[cycle] = {overload[1], overload[0]};
      end
      return nibbles;
    endfunction

  endclass

  // One candidate history of a chain, kept while it matches ser_data
  class dstx_hypothesis;

    dstx_chain_model tile;
    int              choice [$];
    int              choice_lo [$];
    int              choice_hi [$];
    bit              run_on;
    int              run_id;
    int              run_start;
    int              delay;
    bit              chain_enable;
    bit              starved;
    bit              caught;
    bit              underflow;
    logic [15:0]     expected;

    function new();
      tile = new();
      run_on = 1'b0;
      run_id = -1;
      run_start = 0;
      delay = 0;
      chain_enable = 1'b1;
      starved = 1'b0;
      caught = 1'b0;
      underflow = 1'b0;
      expected = '0;
    endfunction

    function dstx_hypothesis clone();
      dstx_hypothesis copy;
      copy = new();
      copy.tile.copy_from(tile);
      copy.choice = choice;
      copy.choice_lo = choice_lo;
      copy.choice_hi = choice_hi;
      copy.run_on = run_on;
      copy.run_id = run_id;
      copy.run_start = run_start;
      copy.delay = delay;
      copy.chain_enable = chain_enable;
      copy.starved = starved;
      copy.caught = caught;
      copy.underflow = underflow;
      copy.expected = expected;
      return copy;
    endfunction

    // Equal from this frame on: same state and the same choices still to come
    function bit same_future(dstx_hypothesis other, int frame);
      if (choice.size() != other.choice.size()) begin
        return 1'b0;
      end
      for (int i = 0; i < choice.size(); i++) begin
        if ((choice[i] > frame || other.choice[i] > frame) && choice[i] != other.choice[i]) begin
          return 1'b0;
        end
      end
      if (run_on != other.run_on || delay != other.delay || chain_enable != other.chain_enable) begin
        return 1'b0;
      end
      if (run_on && (run_id != other.run_id || run_start != other.run_start)) begin
        return 1'b0;
      end
      if (starved != other.starved || caught != other.caught || underflow != other.underflow) begin
        return 1'b0;
      end
      return tile.same_as(other.tile);
    endfunction

    // Keep the other's past choices as possible ones of this hypothesis
    function void absorb(dstx_hypothesis other);
      for (int i = 0; i < choice.size() && i < other.choice.size(); i++) begin
        if (other.choice_lo[i] < choice_lo[i]) begin
          choice_lo[i] = other.choice_lo[i];
        end
        if (other.choice_hi[i] > choice_hi[i]) begin
          choice_hi[i] = other.choice_hi[i];
        end
      end
    endfunction

  endclass

endpackage
