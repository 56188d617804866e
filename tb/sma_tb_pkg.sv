// ----------------------------------------------------------------
// sma_tb_pkg.sv: case file reader of the testbench
// ----------------------------------------------------------------

`timescale 1ns/1ps

package sma_tb_pkg;

  // Ring frame checks
  localparam int CHECK_NORMAL  = 0;
  localparam int CHECK_DROPPED = 1;
  localparam int CHECK_CUT     = 2;

  // Reset pulses timed from a ring frame
  localparam int PULSE_NONE = 0;
  localparam int PULSE_CORE = 1;
  localparam int PULSE_RING = 2;

  // How a trailer counted in the cycle of an access shows in the register
  localparam int RULE_READ   = 0;
  localparam int RULE_STICKY = 1;
  localparam int RULE_CLEAR  = 2;

  typedef struct {
    logic [7:0]  hop;
    logic [7:0]  cmd;
    logic [47:0] wdata;
    logic [47:0] turn;
    logic [47:0] rdata_in;
    logic [7:0]  status_in;
    int          length;
    int          gap;
    int          check;
    logic [7:0]  status;
    logic [47:0] rdata;
    logic [47:0] mask;
    int          pulse;
    int          from_byte;
    int          from_ps;
    int          to_byte;
    int          to_ps;
    int          value_first;
    int          value_count;
    int          align_race;
    int          align_trailer;
    int          align_edge;
    int          align_aim;
    int          align_rule;
  } ring_op_t;

  typedef struct {
    string name;
    bit    reset;
    int    reset_ps;
    bit    offer;
    int    offset_ps;
    int    idle;
    int    east_percent;
    int    hold_at;
    int    hold_cycles;
    int    end_words;
    int    end_wait;
    int    measure_skip;
    int    west_first;
    int    west_last;
    int    north_first;
    int    north_last;
    int    east_first;
    int    east_last;
    int    pre_first;
    int    pre_last;
    int    ring_first;
    int    ring_last;
    int    clock_ps;
    int    loops;
    int    split_group;
    int    within_group;
    int    within_last;
  } phase_t;

  class case_file;
    string       name;
    int          limit;
    phase_t      phases[$];
    logic [47:0] west_data[$];
    int          west_gap[$];
    logic [47:0] north_data[$];
    int          north_gap[$];
    logic [47:0] east_data[$];
    ring_op_t    pre_ops[$];
    ring_op_t    ring_ops[$];
    string       problem;

    // Events with more than one allowed outcome. east_event gives, for
    // each expected word, its event or -1.
    int          east_event[$];
    int          event_group[$];
    int          event_first[$];
    int          event_count[$];
    int          event_end[$];
    int          outcome_first[$];
    int          outcome_words[$];
    int          outcome_low[$];
    int          outcome_high[$];
    bit          outcome_mixed[$];
    int          open_event = -1;

    // Read data allowed by position: the anchor frame lies that many
    // frames back, and the position counts trailers of its phase.
    int          value_anchor[$];
    int          value_low[$];
    int          value_high[$];
    logic [47:0] value_data[$];

    // Race frames by race number
    string       race_label[int];
    int          race_frames[int];

    // Phase bookkeeping
    function automatic void open_phase(string phase_name);
      phase_t phase;
      phase.name         = phase_name;
      phase.reset        = 0;
      phase.reset_ps     = 0;
      phase.offer        = 0;
      phase.offset_ps    = 0;
      phase.idle         = 0;
      phase.east_percent = 100;
      phase.hold_at      = -1;
      phase.hold_cycles  = 0;
      phase.end_words    = -1;
      phase.end_wait     = 0;
      phase.measure_skip = -1;
      phase.clock_ps     = 0;
      phase.loops        = 1;
      phase.split_group  = -1;
      phase.within_group = -1;
      phase.within_last  = 0;
      phase.west_first   = west_data.size();
      phase.north_first  = north_data.size();
      phase.east_first   = east_data.size();
      phase.pre_first    = pre_ops.size();
      phase.ring_first   = ring_ops.size();
      phases.push_back(phase);
      close_phase();
    endfunction

    function automatic void close_phase();
      int last;
      if (phases.size() == 0) return;
      last = phases.size() - 1;
      phases[last].west_last  = west_data.size();
      phases[last].north_last = north_data.size();
      phases[last].east_last  = east_data.size();
      phases[last].pre_last   = pre_ops.size();
      phases[last].ring_last  = ring_ops.size();
    endfunction

    function automatic bit parse_ring(string line, output ring_op_t op);
      string key;
      int    fields;
      fields = $sscanf(line, "%s %h %h %h %h %h %h %d %d %d %h %h %h %d %d %d %d %d",
                       key, op.hop, op.cmd, op.wdata, op.turn, op.rdata_in, op.status_in,
                       op.length, op.gap, op.check, op.status, op.rdata, op.mask,
                       op.pulse, op.from_byte, op.from_ps, op.to_byte, op.to_ps);
      op.value_first = value_data.size();
      op.value_count = 0;
      op.align_race  = -1;
      return fields == 18;
    endfunction

    // RV and ALIGN lines belong to the ring frame above them
    function automatic bit add_value(string line);
      ring_op_t    op;
      string       key;
      int          anchor;
      int          low;
      int          high;
      logic [47:0] data;
      if (ring_ops.size() == 0) return 0;
      op = ring_ops[ring_ops.size() - 1];
      if ($sscanf(line, "%s %d %d %d %h", key, anchor, low, high, data) != 5) return 0;
      if (op.value_first + op.value_count != value_data.size()) return 0;
      value_anchor.push_back(anchor);
      value_low.push_back(low);
      value_high.push_back(high);
      value_data.push_back(data);
      op.value_count++;
      ring_ops[ring_ops.size() - 1] = op;
      return 1;
    endfunction

    function automatic bit add_align(string line);
      ring_op_t op;
      string    key;
      string    rule;
      string    label;
      if (ring_ops.size() == 0) return 0;
      op = ring_ops[ring_ops.size() - 1];
      if ($sscanf(line, "%s %d %d %d %d %s %s", key, op.align_race, op.align_trailer,
                  op.align_edge, op.align_aim, rule, label) != 7) return 0;
      if (rule == "read") op.align_rule = RULE_READ;
      else if (rule == "sticky") op.align_rule = RULE_STICKY;
      else if (rule == "clear") op.align_rule = RULE_CLEAR;
      else return 0;
      if (op.align_race < 0 || op.align_trailer < 0) return 0;
      ring_ops[ring_ops.size() - 1] = op;
      race_label[op.align_race] = label;
      if (!race_frames.exists(op.align_race)) race_frames[op.align_race] = 0;
      race_frames[op.align_race]++;
      return 1;
    endfunction

    function automatic void add_east(logic [47:0] word);
      int last;
      east_data.push_back(word);
      east_event.push_back(open_event);
      if (open_event < 0) return;
      last = outcome_words.size() - 1;
      outcome_words[last]++;
      if (word[47] && last - event_first[open_event] + 1 == event_count[open_event]) begin
        event_end[open_event] = east_data.size();
        open_event = -1;
      end
    endfunction

    // Returns 0 and sets problem when the file can't be read
    function automatic bit read(string path);
      int          handle;
      int          line_number;
      string       line;
      string       key;
      string       text;
      logic [47:0] word;
      int          first;
      int          second;
      int          third;
      ring_op_t    op;

      handle = $fopen(path, "r");
      if (handle == 0) begin
        problem = {"cannot open ", path};
        return 0;
      end
      line_number = 0;
      while ($fgets(line, handle) > 0) begin
        line_number++;
        if (line.len() < 2 || line.substr(0, 0) == "#") continue;
        void'($sscanf(line, "%s", key));
        if (key != "CASE" && key != "LIMIT" && key != "PHASE" && phases.size() == 0) begin
          problem = $sformatf("%s:%0d: %s before the first PHASE", path, line_number, key);
          return 0;
        end
        case (key)
          "CASE": void'($sscanf(line, "%s %s", key, name));
          "LIMIT": void'($sscanf(line, "%s %d", key, limit));
          "PHASE": begin
            void'($sscanf(line, "%s %s", key, text));
            open_phase(text);
          end
          "RESET": begin
            if ($sscanf(line, "%s %d %d %d", key, first, second, third) != 4) begin
              problem = $sformatf("%s:%0d: bad RESET", path, line_number);
              return 0;
            end
            phases[phases.size() - 1].reset     = 1;
            phases[phases.size() - 1].reset_ps  = first;
            phases[phases.size() - 1].offer     = second != 0;
            phases[phases.size() - 1].offset_ps = third;
          end
          "IDLE": begin
            void'($sscanf(line, "%s %d", key, first));
            phases[phases.size() - 1].idle = first;
          end
          "EAST": begin
            void'($sscanf(line, "%s %d", key, first));
            phases[phases.size() - 1].east_percent = first;
          end
          "HOLD": begin
            void'($sscanf(line, "%s %d %d", key, first, second));
            phases[phases.size() - 1].hold_at     = first;
            phases[phases.size() - 1].hold_cycles = second;
          end
          "END": begin
            void'($sscanf(line, "%s %d %d", key, first, second));
            phases[phases.size() - 1].end_words = first;
            phases[phases.size() - 1].end_wait  = second;
          end
          "MEASURE": begin
            void'($sscanf(line, "%s %d", key, first));
            phases[phases.size() - 1].measure_skip = first;
          end
          "CLOCK": begin
            void'($sscanf(line, "%s %d", key, first));
            phases[phases.size() - 1].clock_ps = first;
          end
          "LOOP": begin
            void'($sscanf(line, "%s %d", key, first));
            phases[phases.size() - 1].loops = first;
          end
          "SPLIT": begin
            void'($sscanf(line, "%s %d", key, first));
            phases[phases.size() - 1].split_group = first;
          end
          "WITHIN": begin
            if ($sscanf(line, "%s %d %d", key, first, second) != 3) begin
              problem = $sformatf("%s:%0d: bad WITHIN", path, line_number);
              return 0;
            end
            phases[phases.size() - 1].within_group = first;
            phases[phases.size() - 1].within_last  = second;
          end
          "EVENT": begin
            if ($sscanf(line, "%s %d %d", key, first, second) != 3 || open_event >= 0
                || second < 1) begin
              problem = $sformatf("%s:%0d: bad EVENT", path, line_number);
              return 0;
            end
            open_event = event_group.size();
            event_group.push_back(first);
            event_first.push_back(outcome_first.size());
            event_count.push_back(second);
            event_end.push_back(-1);
          end
          "OUTCOME": begin
            if ($sscanf(line, "%s %d %d %d", key, first, second, third) != 4 || open_event < 0
                || outcome_first.size() - event_first[open_event] >= event_count[open_event]) begin
              problem = $sformatf("%s:%0d: bad OUTCOME", path, line_number);
              return 0;
            end
            outcome_first.push_back(east_data.size());
            outcome_words.push_back(0);
            outcome_low.push_back(first);
            outcome_high.push_back(second);
            outcome_mixed.push_back(third != 0);
          end
          "RV": begin
            if (!add_value(line)) begin
              problem = $sformatf("%s:%0d: bad RV", path, line_number);
              return 0;
            end
          end
          "ALIGN": begin
            if (!add_align(line)) begin
              problem = $sformatf("%s:%0d: bad ALIGN", path, line_number);
              return 0;
            end
          end
          "W": begin
            if ($sscanf(line, "%s %h %d", key, word, first) != 3) begin
              problem = $sformatf("%s:%0d: bad W", path, line_number);
              return 0;
            end
            west_data.push_back(word);
            west_gap.push_back(first);
          end
          "N": begin
            if ($sscanf(line, "%s %h %d", key, word, first) != 3) begin
              problem = $sformatf("%s:%0d: bad N", path, line_number);
              return 0;
            end
            north_data.push_back(word);
            north_gap.push_back(first);
          end
          "E": begin
            if ($sscanf(line, "%s %h", key, word) != 2) begin
              problem = $sformatf("%s:%0d: bad E", path, line_number);
              return 0;
            end
            if (open_event >= 0 && outcome_first.size() == event_first[open_event]) begin
              problem = $sformatf("%s:%0d: E before the first OUTCOME", path, line_number);
              return 0;
            end
            add_east(word);
          end
          "PRE", "RING": begin
            if (!parse_ring(line, op)) begin
              problem = $sformatf("%s:%0d: bad ring frame", path, line_number);
              return 0;
            end
            if (key == "PRE") pre_ops.push_back(op);
            else ring_ops.push_back(op);
          end
          default: begin
            problem = $sformatf("%s:%0d: unknown line %s", path, line_number, key);
            return 0;
          end
        endcase
        close_phase();
      end
      $fclose(handle);
      if (phases.size() == 0) begin
        problem = {path, ": no phase"};
        return 0;
      end
      if (open_event >= 0) begin
        problem = {path, ": EVENT without its last trailer"};
        return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
