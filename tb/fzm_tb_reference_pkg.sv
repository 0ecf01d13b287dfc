// ============================================================================
// fzm_tb_reference_pkg.sv : reference of block state and vector binding
// ============================================================================

package fzm_tb_reference_pkg;

  import fzm_model_pkg::*;
  import fzm_tb_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  typedef enum int {EST_OPEN, EST_COMPLETE, EST_DROPPED} estimate_state_e;
  typedef enum int {BIND_INDEX, BIND_NO_FILTER, BIND_ESTIMATE} binding_e;
  typedef enum int {WAIT_NO, WAIT_YES, WAIT_UNKNOWN} wait_e;

  typedef struct {
    int              block;
    logic [127:0]    column[4];
    int              columns;
    estimate_state_e state;
    longint          first_cycle;
    longint          complete_cycle;
    longint          drop_cycle;
    longint          written_by;
    int              order;
    int              previous;
    bit              config_fixed;
    config_t         config_value;
    bit              rows_ready[2];
    logic [127:0]    rows[2][4];
    int              sat_count[2];
  } estimate_t;

  typedef struct {
    longint       serial;
    int           block;
    logic [95:0]  data;
    longint       accept_cycle;
    binding_e     binding;
    int           estimate;
    wait_e        waiting;
    bit           offered;
    longint       offer_cycle;
  } vector_t;

  // A configuration change reaches the core somewhere between low and high
  typedef struct {
    config_t old_config;
    config_t new_config;
    longint  low;
    longint  high;
  } change_t;

  class fzm_tb_reference;

    // Core constants read over APB
    int          filter_latency;

    // Mismatch report
    int          mismatches;
    string       last_message;

    // Configuration in the core
    bit          configured;
    config_t     config_base;
    change_t     changes[$];

    // Estimates since the last core reset
    estimate_t   estimates[$];
    int          block_last[NUM_BLOCKS];
    longint      block_drop[NUM_BLOCKS];
    int          engine_order[$];
    int          open_estimate;
    int          discard_block;
    int          discard_left;

    // Vectors awaiting their output
    vector_t     outstanding[$];
    longint      last_take_cycle;

    // Expected status
    logic [5:0]  errors;
    int          count_filters;
    int          count_vectors;
    int          count_zero;
    int          count_dropped;
    int          count_recip_sat;

    // Statistics of the run
    int          padded_checks;
    int          waited_outputs;
    int          open_configs;
    int          saturated_parts;
    int          resolved_configs;

    function new();
      filter_latency = 0;
      mismatches = 0;
      padded_checks = 0;
      waited_outputs = 0;
      open_configs = 0;
      saturated_parts = 0;
      resolved_configs = 0;
      configured = 0;
      config_base = '0;
      core_reset(0);
    endfunction

    // ========================================================================
    // Reports
    // ========================================================================

    function void mismatch(input longint cycle, input string text);
      mismatches++;
      last_message = text;
      if (mismatches <= 20)
        $display("MISMATCH cycle %0d: %s", cycle, text);
    endfunction

    // The stimulus relied on an order of internal events that the ports do not fix
    function void ambiguous(input longint cycle, input string text);
      mismatch(cycle, {"stimulus error, outcome not fixed by the ports: ", text});
    endfunction

    // ========================================================================
    // Resets and configuration
    // ========================================================================

    function void core_reset(input longint cycle);
      estimates.delete();
      engine_order.delete();
      outstanding.delete();
      changes.delete();
      for (int b = 0; b < NUM_BLOCKS; b++) begin
        block_last[b] = -1;
        block_drop[b] = -1;
      end
      open_estimate = -1;
      discard_block = -1;
      discard_left = 0;
      last_take_cycle = cycle;
      configured = 0;
      clear_status();
    endfunction

    function void clear_status();
      errors = '0;
      count_filters = 0;
      count_vectors = 0;
      count_zero = 0;
      count_dropped = 0;
      count_recip_sat = 0;
    endfunction

    // The core receives the APB side's configuration after its own reset
    function void configuration_sent(input config_t value);
      configured = 1;
      config_base = value;
      changes.delete();
    endfunction

    function void configuration_change(input config_t old_config, input config_t new_config, input longint low,
                                       input longint high);
      change_t change;
      change.old_config = old_config;
      change.new_config = new_config;
      change.low = low;
      change.high = high;
      changes.push_back(change);
    endfunction

    // Candidates for the configuration in force at an edge. An edge inside two
    // windows gives change_index -2, since the order of arrival is then open.
    function void config_at(input longint cycle, output config_t first, output config_t second,
                            output int change_index);
      first = config_base;
      second = config_base;
      change_index = -1;
      foreach (changes[i]) begin
        if (cycle > changes[i].high) begin
          if (change_index < 0) begin
            first = changes[i].new_config;
            second = changes[i].new_config;
          end
        end else if (cycle >= changes[i].low) begin
          if (change_index != -1) begin
            change_index = -2;
            return;
          end
          first = changes[i].old_config;
          second = changes[i].new_config;
          change_index = i;
        end
      end
    endfunction

    // Enable is 0 in the core for certain
    function bit links_off(input longint cycle);
      config_t first;
      config_t second;
      int change_index;
      if (!configured)
        return 1;
      config_at(cycle, first, second, change_index);
      if (change_index == -2)
        return 0;
      return !config_enable(first) && !config_enable(second);
    endfunction

    // ========================================================================
    // Estimates
    // ========================================================================

    function longint write_low(input int index);
      if (estimates[index].state != EST_COMPLETE)
        return NEVER;
      return estimates[index].complete_cycle + longint'(filter_latency);
    endfunction

    function void evidence_written(input int index, input longint cycle);
      int order;
      order = estimates[index].order;
      for (int i = order; i >= 0; i--) begin
        if (estimates[engine_order[i]].written_by <= cycle)
          break;
        estimates[engine_order[i]].written_by = cycle;
      end
    endfunction

    function void all_written(input longint cycle);
      foreach (engine_order[i])
        if (estimates[engine_order[i]].written_by > cycle)
          estimates[engine_order[i]].written_by = cycle;
    endfunction

    function void compute_rows(input int index, input bit unbias);
      logic [127:0] column[4];
      logic [127:0] row[4];
      int sat_count;
      if (estimates[index].rows_ready[unbias])
        return;
      for (int k = 0; k < 4; k++)
        column[k] = estimates[index].column[k];
      filter_words(column, unbias, row, sat_count);
      for (int i = 0; i < 4; i++)
        estimates[index].rows[unbias][i] = row[i];
      estimates[index].sat_count[unbias] = sat_count;
      estimates[index].rows_ready[unbias] = 1;
    endfunction

    // Configurations that the estimate may have captured
    function void estimate_configs(input int index, output config_t first, output config_t second,
                                   output int change_index);
      if (estimates[index].config_fixed) begin
        first = estimates[index].config_value;
        second = first;
        change_index = -1;
        return;
      end
      config_at(estimates[index].first_cycle, first, second, change_index);
      if (change_index == -2) begin
        ambiguous(estimates[index].first_cycle, $sformatf("first column of block %0d inside two configuration windows",
                                                          estimates[index].block));
        change_index = -1;
      end
      if (first == second) begin
        estimates[index].config_fixed = 1;
        estimates[index].config_value = first;
        change_index = -1;
      end
    endfunction

    // Fix the estimate's configuration and narrow the change window with it
    function void resolve_config(input int index, input config_t value, input int change_index);
      resolved_configs++;
      estimates[index].config_fixed = 1;
      estimates[index].config_value = value;
      if (change_index < 0)
        return;
      if (value == changes[change_index].new_config && value != changes[change_index].old_config) begin
        if (changes[change_index].high > estimates[index].first_cycle)
          changes[change_index].high = estimates[index].first_cycle;
      end else if (value == changes[change_index].old_config && value != changes[change_index].new_config) begin
        if (changes[change_index].low < estimates[index].first_cycle + 1)
          changes[change_index].low = estimates[index].first_cycle + 1;
      end
    endfunction

    // Pending estimates of a block at an edge, certain and uncertain. The chain
    // holds estimates that were not dropped, and the engine writes in order, so
    // the walk stops at the first one that is written for certain.
    function void pending_at(input int block, input longint cycle, output int certain, output int uncertain);
      int index;
      certain = 0;
      uncertain = 0;
      index = block_last[block];
      while (index >= 0) begin
        if (estimates[index].state == EST_OPEN)
          certain++;
        else if (estimates[index].written_by <= cycle - 2)
          break;
        else if (write_low(index) >= cycle + 2)
          certain++;
        else
          uncertain++;
        index = estimates[index].previous;
      end
    endfunction

    function void complete_estimate(input int index, input longint cycle);
      config_t first;
      config_t second;
      int change_index;
      estimates[index].state = EST_COMPLETE;
      estimates[index].complete_cycle = cycle;
      estimates[index].order = engine_order.size();
      engine_order.push_back(index);
      count_filters++;
      estimate_configs(index, first, second, change_index);
      compute_rows(index, config_unbias(first));
      compute_rows(index, config_unbias(second));
      if (estimates[index].sat_count[config_unbias(first)] != estimates[index].sat_count[config_unbias(second)])
        ambiguous(cycle, $sformatf("block %0d captured an uncertain unbias bit", estimates[index].block));
      count_recip_sat += estimates[index].sat_count[config_unbias(first)];
      if (estimates[index].sat_count[config_unbias(first)] > 0)
        errors[ERR_RECIP_SAT] = 1;
    endfunction

    function void drop_estimate(input int index, input longint cycle);
      int block;
      block = estimates[index].block;
      estimates[index].state = EST_DROPPED;
      estimates[index].drop_cycle = cycle;
      if (block_last[block] == index)
        block_last[block] = estimates[index].previous;
      block_drop[block] = cycle;
      errors[ERR_DISAGREE] = 1;
      count_dropped++;
    endfunction

    // ========================================================================
    // H link
    // ========================================================================

    function void column_accepted(input logic [127:0] word, input longint cycle);
      int block;
      int certain;
      int uncertain;
      estimate_t estimate;
      block = int'(word[120:112]);

      // Rest of a discarded third estimate
      if (discard_left > 0 && block == discard_block) begin
        discard_left--;
        return;
      end
      discard_left = 0;

      // Index out of range
      if (block >= NUM_BLOCKS) begin
        errors[ERR_H_INDEX] = 1;
        if (open_estimate >= 0)
          drop_estimate(open_estimate, cycle);
        open_estimate = -1;
        return;
      end

      // Next column of the open estimate
      if (open_estimate >= 0) begin
        if (estimates[open_estimate].block == block) begin
          estimates[open_estimate].column[estimates[open_estimate].columns] = word;
          estimates[open_estimate].columns++;
          if (estimates[open_estimate].columns == 4) begin
            complete_estimate(open_estimate, cycle);
            open_estimate = -1;
          end
          return;
        end
        drop_estimate(open_estimate, cycle);
        open_estimate = -1;
      end

      // First column
      pending_at(block, cycle, certain, uncertain);
      if (certain >= 2) begin
        errors[ERR_THIRD_PENDING] = 1;
        count_dropped++;
        discard_block = block;
        discard_left = 3;
        return;
      end
      if (certain + uncertain >= 2)
        ambiguous(cycle, $sformatf("first column of block %0d meets one or two pending estimates", block));
      estimate.block = block;
      estimate.column[0] = word;
      estimate.columns = 1;
      estimate.state = EST_OPEN;
      estimate.first_cycle = cycle;
      estimate.complete_cycle = NEVER;
      estimate.drop_cycle = NEVER;
      estimate.written_by = NEVER;
      estimate.order = -1;
      estimate.previous = block_last[block];
      estimate.config_fixed = 0;
      estimate.config_value = '0;
      estimate.rows_ready[0] = 0;
      estimate.rows_ready[1] = 0;
      estimate.sat_count[0] = 0;
      estimate.sat_count[1] = 0;
      estimates.push_back(estimate);
      open_estimate = estimates.size() - 1;
      block_last[block] = open_estimate;
    endfunction

    // ========================================================================
    // Vector binding at the rx handshake
    // ========================================================================

    function vector_t vector_accepted(input logic [95:0] data, input int block, input longint cycle);
      vector_t vector;
      int latest;
      longint last_drop;
      vector.serial = -1;
      vector.block = block;
      vector.data = data;
      vector.accept_cycle = cycle;
      vector.estimate = -1;
      vector.offered = 0;
      vector.offer_cycle = NEVER;
      vector.waiting = WAIT_NO;

      // Index out of range
      if (block >= NUM_BLOCKS) begin
        vector.binding = BIND_INDEX;
        errors[ERR_RX_INDEX] = 1;
        outstanding.push_back(vector);
        return vector;
      end

      // Latest estimate not dropped, and the last drop after it
      latest = block_last[block];
      last_drop = -1;
      if (latest >= 0 && block_drop[block] >= estimates[latest].first_cycle)
        last_drop = block_drop[block];

      // A drop after the latest estimate was written clears written
      vector.binding = BIND_ESTIMATE;
      if (latest < 0) begin
        vector.binding = BIND_NO_FILTER;
      end else if (last_drop >= 0 && estimates[latest].state == EST_COMPLETE) begin
        if (estimates[latest].written_by <= last_drop - 2)
          vector.binding = BIND_NO_FILTER;
        else if (write_low(latest) < last_drop + 2)
          ambiguous(cycle, $sformatf("block %0d: drop near the write of the estimate before it", block));
      end

      if (vector.binding == BIND_NO_FILTER) begin
        errors[ERR_NO_FILTER] = 1;
      end else begin
        vector.estimate = latest;
        if (estimates[latest].state == EST_OPEN || write_low(latest) >= cycle + 2)
          vector.waiting = WAIT_YES;
        else if (estimates[latest].written_by <= cycle - 2)
          vector.waiting = WAIT_NO;
        else
          vector.waiting = WAIT_UNKNOWN;
      end
      outstanding.push_back(vector);
      return vector;
    endfunction

    // Last edge at which rx_ready must still be 0 for a waiting vector
    function longint rx_blocked_until();
      int index;
      if (outstanding.size() == 0)
        return -1;
      if (outstanding[$].waiting != WAIT_YES)
        return -1;
      index = outstanding[$].estimate;
      case (estimates[index].state)
        EST_OPEN:     return NEVER;
        EST_DROPPED:  return estimates[index].drop_cycle;
        default:      return write_low(index);
      endcase
    endfunction

    // ========================================================================
    // Expected outputs
    // ========================================================================

    // Output words that the head vector may give, with their configurations
    function int expected_words(input int position, input longint cycle, output logic [159:0] word[2],
                                output config_t value[2], output int change_index);
      vector_t vector;
      logic [127:0] row[4];
      config_t first;
      config_t second;
      vector = outstanding[position];
      word[0] = '0;
      word[1] = '0;
      value[0] = '0;
      value[1] = '0;
      change_index = -1;
      if (vector.binding != BIND_ESTIMATE)
        return 1;
      if (estimates[vector.estimate].state == EST_DROPPED)
        return 1;
      if (estimates[vector.estimate].state == EST_OPEN) begin
        mismatch(cycle, $sformatf("output of a vector of block %0d before its estimate was complete", vector.block));
        return 1;
      end
      estimate_configs(vector.estimate, first, second, change_index);
      value[0] = first;
      value[1] = second;
      for (int n = 0; n < 2; n++) begin
        compute_rows(vector.estimate, config_unbias(value[n]));
        for (int i = 0; i < 4; i++)
          row[i] = estimates[vector.estimate].rows[config_unbias(value[n])][i];
        word[n] = apply_words(row, vector.data, config_modulation(value[n]));
      end
      return (first == second) ? 1 : 2;
    endfunction

    function bit zero_output(input int position);
      vector_t vector;
      vector = outstanding[position];
      if (vector.binding != BIND_ESTIMATE)
        return 1;
      return estimates[vector.estimate].state == EST_DROPPED;
    endfunction

    // Which filter made a wrong word, for the report
    function string explain(input int position, input logic [159:0] got);
      vector_t vector;
      logic [127:0] row[4];
      int index;
      vector = outstanding[position];
      if (got == '0)
        return "got an all-zero word";
      if (vector.block >= NUM_BLOCKS)
        return "no filter can match";
      index = block_last[vector.block];
      while (index >= 0) begin
        if (estimates[index].state == EST_COMPLETE) begin
          for (int unbias = 0; unbias < 2; unbias++) begin
            compute_rows(index, 1'(unbias));
            for (int i = 0; i < 4; i++)
              row[i] = estimates[index].rows[unbias][i];
            for (int modulation = 0; modulation < 4; modulation++)
              if (apply_words(row, vector.data, 2'(modulation)) == got)
                return $sformatf("made with the estimate of first column at cycle %0d%s, unbias %0d, modulation %0d",
                                 estimates[index].first_cycle, (index == vector.estimate) ? " (the bound one)" : "",
                                 unbias, modulation);
          end
        end
        index = estimates[index].previous;
      end
      return "matches no estimate of the block";
    endfunction

    // Word offered for the head vector, 1 when it matches
    function bit check_output(input logic [159:0] got, input longint cycle);
      logic [159:0] word[2];
      config_t value[2];
      int change_index;
      int count;
      vector_t vector;
      logic [127:0] column;
      bit match_first;
      bit match_second;
      vector = outstanding[0];
      count = expected_words(0, cycle, word, value, change_index);

      if (got !== word[0] && (count == 1 || got !== word[1])) begin
        mismatch(cycle, $sformatf("block %0d vector accepted at cycle %0d: expected %h, got %h; %s", vector.block,
                                  vector.accept_cycle, word[0], got, explain(0, got)));
        return 0;
      end

      for (int part = 0; part < 8; part++)
        if (got[40 * (part / 2) + 16 * (part % 2) +: 16] == 16'h8000)
          saturated_parts++;

      // Padded layers give exact zero symbols
      if (vector.binding == BIND_ESTIMATE && !zero_output(0)) begin
        for (int k = 0; k < 4; k++) begin
          column = estimates[vector.estimate].column[k];
          if (column[95:0] == '0 && column[111:96] == 16'(UNIT_NOISE)) begin
            padded_checks++;
            if (got[40 * k +: 32] != '0)
              mismatch(cycle, $sformatf("padded layer %0d of block %0d gave %h", k, vector.block, got[40 * k +: 32]));
          end
        end
      end

      // Narrow an uncertain configuration
      if (count == 2) begin
        open_configs++;
        match_first = (got === word[0]);
        match_second = (got === word[1]);
        if (match_first && !match_second)
          resolve_config(vector.estimate, value[0], change_index);
        if (match_second && !match_first)
          resolve_config(vector.estimate, value[1], change_index);
      end
      return 1;
    endfunction

    // The head output was taken
    function void output_taken(input longint cycle);
      vector_t vector;
      vector = outstanding.pop_front();
      count_vectors++;
      last_take_cycle = cycle;
      if (vector.binding == BIND_INDEX) begin
        count_zero++;
      end else if (vector.binding == BIND_NO_FILTER) begin
        count_zero++;
      end else if (estimates[vector.estimate].state == EST_DROPPED) begin
        count_zero++;
        errors[ERR_NO_FILTER] = 1;
      end else begin
        if (vector.waiting != WAIT_NO)
          waited_outputs++;
        evidence_written(vector.estimate, vector.offer_cycle - 1);
      end
    endfunction

    // The vector's word must leave at exactly the apply latency
    function bit uncontended(input int position, input int apply_latency);
      vector_t vector;
      vector = outstanding[position];
      if (vector.binding == BIND_ESTIMATE && (vector.waiting != WAIT_NO ||
                                              estimates[vector.estimate].state != EST_COMPLETE))
        return 0;
      return last_take_cycle <= vector.accept_cycle + longint'(apply_latency) - 1;
    endfunction

    function bit idle();
      return outstanding.size() == 0;
    endfunction

  endclass

endpackage
