package eca_ref_pkg;

  localparam int SLOTS = 8;
  localparam int ROWS = 4;
  localparam int OFFSETS = 128;
  localparam int FRAGS = 16;
  localparam int MAX_EXPECTED = 2048;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;
  localparam logic [1:0] STATE_CLOSING = 2'd3;

  localparam logic [1:0] CMD_OPEN = 2'd0;
  localparam logic [1:0] CMD_CORRECT = 2'd1;
  localparam logic [1:0] CMD_ABORT = 2'd2;
  localparam logic [1:0] CMD_RELEASE = 2'd3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ARG = 12'h004;
  localparam logic [11:0] ADDR_MATRIX = 12'h010;
  localparam logic [11:0] ADDR_CMD = 12'h040;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h044;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h048;
  localparam logic [11:0] ADDR_STRIPE_STATE = 12'h080;
  localparam logic [11:0] ADDR_STRIPE_SEEN = 12'h084;
  localparam logic [11:0] ADDR_STRIPE_CFG = 12'h0C0;
  localparam logic [11:0] ADDR_COEF = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h0ECA0001;

  typedef struct packed {
    logic [255:0] data;
    logic [2:0] stripe;
    logic [1:0] row;
    logic [6:0] offset;
    logic last;
  } egress_beat_t;

  // GF(2^8) arithmetic over 0x11D by log and antilog tables
  class eca_gf;
    static logic [7:0] exp_table [0:511];
    static int log_table [0:255];
    static bit ready = 0;

    static function void build();
      logic [8:0] value;
      if (ready) return;
      value = 9'd1;
      for (int i = 0; i < 255; i++) begin
        exp_table[i] = value[7:0];
        exp_table[i + 255] = value[7:0];
        log_table[value[7:0]] = i;
        value = value << 1;
        if (value[8]) value = value ^ 9'h11D;
      end
      exp_table[510] = exp_table[0];
      exp_table[511] = exp_table[1];
      log_table[0] = 0;
      ready = 1;
    endfunction

    static function logic [7:0] mul(logic [7:0] a, logic [7:0] b);
      if (a == 8'd0 || b == 8'd0) return 8'd0;
      return exp_table[log_table[a] + log_table[b]];
    endfunction

    static function logic [7:0] inv(logic [7:0] a);
      if (a == 8'd0) return 8'd0;
      return exp_table[255 - log_table[a]];
    endfunction

    static function logic [255:0] scale(logic [255:0] data, logic [7:0] c);
      logic [255:0] result;
      result = '0;
      if (c == 8'd0) return result;
      for (int k = 0; k < 32; k++) result[8*k +: 8] = mul(data[8*k +: 8], c);
      return result;
    endfunction

    // M x column, with column byte j the row j entry
    static function logic [31:0] map_column(logic [31:0] matrix [4], logic [31:0] column);
      logic [31:0] result;
      result = '0;
      for (int r = 0; r < 4; r++)
        for (int j = 0; j < 4; j++)
          result[8*r +: 8] ^= mul(matrix[r][8*j +: 8], column[8*j +: 8]);
      return result;
    endfunction
  endclass

  class eca_slot;
    logic [1:0] state;
    logic [15:0] frag_mask;
    logic [3:0] row_mask;
    int expected;
    logic [15:0] seen;
    int granted;
    int errors;
    bit active_buffer;
    bit correcting;
    bit closed;
    bit errors_unknown;
    longint complete_cycle;

    function new();
      clear();
    endfunction

    function void clear();
      state = STATE_FREE;
      frag_mask = '0;
      row_mask = '0;
      expected = 0;
      seen = '0;
      granted = 0;
      errors = 0;
      active_buffer = 0;
      correcting = 0;
      closed = 0;
      errors_unknown = 0;
      complete_cycle = 0;
    endfunction

    function void count_error();
      if (errors < 255) errors++;
    endfunction
  endclass

  class eca_ref;
    logic [31:0] coef [256];
    bit coef_known [256];
    eca_slot slot [SLOTS];
    logic [255:0] psum [SLOTS][ROWS][OFFSETS];
    egress_beat_t drain_beats [SLOTS][$];
    int drain_queue [$];
    logic [16:0] irq_status;
    logic [16:0] irq_unknown;
    logic [16:0] irq_enable;
    logic [31:0] arg;
    logic [31:0] matrix [4];
    longint granted_total;
    longint dropped_total;
    int unwritten_coef_uses;

    function new();
      eca_gf::build();
      for (int s = 0; s < SLOTS; s++) slot[s] = new();
      for (int w = 0; w < 256; w++) begin
        coef[w] = '0;
        coef_known[w] = 0;
      end
      arg = '0;
      for (int i = 0; i < 4; i++) matrix[i] = '0;
      reset_core();
    endfunction

    static function int coef_word(int stripe, int buffer, int frag);
      return stripe * 32 + buffer * 16 + frag;
    endfunction

    // core reset keeps the coefficient memory and the APB-side registers
    function void reset_core();
      for (int s = 0; s < SLOTS; s++) begin
        slot[s].clear();
        clear_psum(s);
        drain_beats[s].delete();
      end
      drain_queue.delete();
      irq_status = '0;
      irq_unknown = '0;
      irq_enable = '0;
      granted_total = 0;
      dropped_total = 0;
      unwritten_coef_uses = 0;
    endfunction

    function void reset_apb();
      arg = '0;
      for (int i = 0; i < 4; i++) matrix[i] = '0;
    endfunction

    function void clear_psum(int s);
      for (int r = 0; r < ROWS; r++)
        for (int o = 0; o < OFFSETS; o++)
          psum[s][r][o] = '0;
    endfunction

    function logic [31:0] active_coef(int s, int frag);
      return coef[coef_word(s, slot[s].active_buffer, frag)];
    endfunction

    function bit coef_write(int word, logic [31:0] value);
      int s;
      int buffer;
      s = word / 32;
      buffer = (word / 16) % 2;
      if (slot[s].state != STATE_FREE && slot[s].active_buffer == buffer) return 0;
      coef[word] = value;
      coef_known[word] = 1;
      return 1;
    endfunction

    // beats are counted in the order of this call: port order within one cycle
    function bit beat(int s, int frag, int offset, logic [255:0] data, longint cycle);
      logic [31:0] c;
      eca_slot sl;
      sl = slot[s];
      if (sl.state != STATE_OPEN || !sl.frag_mask[frag] || sl.granted >= sl.expected) begin
        sl.count_error();
        dropped_total++;
        return 0;
      end
      c = active_coef(s, frag);
      if (!coef_known[coef_word(s, slot[s].active_buffer, frag)]) unwritten_coef_uses++;
      for (int r = 0; r < ROWS; r++) psum[s][r][offset] ^= eca_gf::scale(data, c[8*r +: 8]);
      sl.granted++;
      sl.seen[frag] = 1'b1;
      granted_total++;
      if (sl.granted == sl.expected) complete(s, cycle);
      return 1;
    endfunction

    function void complete(int s, longint cycle);
      egress_beat_t item;
      slot[s].state = STATE_DRAINING;
      slot[s].complete_cycle = cycle;
      drain_beats[s].delete();
      for (int o = 0; o < OFFSETS; o++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (!slot[s].row_mask[r]) continue;
          item.data = psum[s][r][o];
          item.stripe = 3'(s);
          item.row = 2'(r);
          item.offset = 7'(o);
          item.last = 1'b0;
          drain_beats[s].push_back(item);
        end
      end
      drain_beats[s][drain_beats[s].size() - 1].last = 1'b1;
      drain_queue.push_back(s);
    endfunction

    function bit correction_running();
      for (int s = 0; s < SLOTS; s++) if (slot[s].correcting) return 1;
      return 0;
    endfunction

    function bit command(int s, logic [1:0] kind, longint cycle);
      eca_slot sl;
      logic [15:0] new_frags;
      logic [3:0] new_rows;
      int new_expected;
      sl = slot[s];
      new_frags = arg[15:0];
      new_rows = arg[19:16];
      new_expected = int'(arg[31:20]);
      case (kind)
        CMD_OPEN: begin
          if (sl.state != STATE_FREE || new_frags == 0 || new_rows == 0) return 0;
          if (new_expected < 1 || new_expected > MAX_EXPECTED) return 0;
          sl.state = STATE_OPEN;
          sl.frag_mask = new_frags;
          sl.row_mask = new_rows;
          sl.expected = new_expected;
          sl.seen = '0;
          sl.granted = 0;
          sl.errors = 0;
          sl.errors_unknown = 0;
          sl.correcting = 0;
          sl.closed = 0;
          clear_psum(s);
          return 1;
        end
        CMD_CORRECT: begin
          if (sl.state != STATE_OPEN || correction_running()) return 0;
          if ((sl.frag_mask & ~new_frags & sl.seen) != 0) return 0;
          if (new_frags == 0 || new_rows == 0) return 0;
          if (new_expected > MAX_EXPECTED) return 0;
          if (new_expected != 0 && new_expected < sl.granted) return 0;
          apply_matrix(s);
          sl.active_buffer = !sl.active_buffer;
          sl.frag_mask = new_frags;
          sl.row_mask = new_rows;
          if (new_expected != 0) sl.expected = new_expected;
          sl.correcting = 1;
          if (sl.granted == sl.expected) complete(s, cycle);
          return 1;
        end
        CMD_ABORT: begin
          if (sl.state != STATE_OPEN) return 0;
          sl.state = STATE_CLOSING;
          // an aborted correction may or may not have finished first
          if (sl.correcting) irq_unknown[16] = 1'b1;
          sl.correcting = 0;
          sl.closed = 0;
          clear_psum(s);
          return 1;
        end
        default: begin
          if (sl.state != STATE_CLOSING || !sl.closed) return 0;
          sl.state = STATE_FREE;
          return 1;
        end
      endcase
    endfunction

    function void apply_matrix(int s);
      logic [255:0] old_rows [ROWS];
      for (int o = 0; o < OFFSETS; o++) begin
        for (int j = 0; j < ROWS; j++) old_rows[j] = psum[s][j][o];
        for (int r = 0; r < ROWS; r++) begin
          psum[s][r][o] = '0;
          for (int j = 0; j < ROWS; j++) psum[s][r][o] ^= eca_gf::scale(old_rows[j], matrix[r][8*j +: 8]);
        end
      end
    endfunction

    // events that the bench observes at the registers
    function void note_corrected(int s);
      if (!slot[s].correcting) return;
      slot[s].correcting = 0;
      irq_status[16] = 1'b1;
    endfunction

    function void note_closed(int s);
      if (slot[s].state != STATE_CLOSING || slot[s].closed) return;
      slot[s].closed = 1;
      irq_status[8 + s] = 1'b1;
    endfunction

    // egress check; returns an empty string when the beat matches
    function string egress(egress_beat_t seen, longint cycle, ref int current);
      int s;
      int position;
      egress_beat_t want;
      s = int'(seen.stripe);
      if (current < 0) begin
        position = -1;
        foreach (drain_queue[i]) if (drain_queue[i] == s) position = i;
        if (position < 0) return $sformatf("beat of slot %0d, which is not waiting to drain", s);
        for (int i = 0; i < position; i++)
          if (slot[s].complete_cycle - slot[drain_queue[i]].complete_cycle > 64)
            return $sformatf("slot %0d drains ahead of slot %0d, which completed %0d cycles earlier", s,
                             drain_queue[i], slot[s].complete_cycle - slot[drain_queue[i]].complete_cycle);
        drain_queue.delete(position);
        current = s;
      end else if (s != current) begin
        return $sformatf("beat of slot %0d inside the drain of slot %0d", s, current);
      end
      if (drain_beats[s].size() == 0) return $sformatf("beat of slot %0d past its last beat", s);
      want = drain_beats[s].pop_front();
      if (seen !== want) begin
        return $sformatf("slot %0d: expected row %0d offset %0d last %0d data %h, seen row %0d offset %0d last %0d data %h",
                         s, want.row, want.offset, want.last, want.data, seen.row, seen.offset, seen.last, seen.data);
      end
      if (want.last) begin
        slot[s].state = STATE_FREE;
        irq_status[s] = 1'b1;
        current = -1;
      end
      return "";
    endfunction

    function bit drains_pending();
      return drain_queue.size() != 0 || (drain_beats_left() != 0);
    endfunction

    function int drain_beats_left();
      int total;
      total = 0;
      for (int s = 0; s < SLOTS; s++) total += drain_beats[s].size();
      return total;
    endfunction

    // register reads: value and the mask of bits that the model fixes at a quiet time
    function void expect_read(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask,
                              output bit error);
      logic [11:0] a;
      int s;
      eca_slot sl;
      a = {address[11:2], 2'b00};
      value = '0;
      mask = '1;
      error = 0;
      if (a == ADDR_ID) value = ID_VALUE;
      else if (a == ADDR_CMD) value = '0;
      else if (a == ADDR_ARG) value = arg;
      else if (a >= ADDR_MATRIX && a < ADDR_MATRIX + 16) value = matrix[(a - ADDR_MATRIX) / 4];
      else if (a == ADDR_IRQ_STATUS) begin
        value = 32'(irq_status);
        mask = ~32'(irq_unknown);
      end
      else if (a == ADDR_IRQ_ENABLE) value = 32'(irq_enable);
      else if (a >= ADDR_STRIPE_STATE && a < ADDR_STRIPE_STATE + 64) begin
        s = (a - ADDR_STRIPE_STATE) / 8;
        sl = slot[s];
        if (a[2] == 1'b0) begin
          value[1:0] = sl.state;
          value[2] = sl.active_buffer;
          value[3] = sl.correcting;
          value[4] = sl.closed;
          value[11:8] = sl.row_mask;
          value[27:16] = 12'(sl.granted);
          // a free slot after a drain or a release keeps no fixed masks or counts
          if (sl.state == STATE_FREE && sl.expected != 0) mask = 32'h0000_0007;
          if (sl.state == STATE_CLOSING) mask[27:16] = '0;
          if (sl.state == STATE_CLOSING && !sl.closed) mask[4] = 1'b0;
          if (sl.correcting) mask[3] = 1'b0;
        end else begin
          value[15:0] = sl.seen;
          value[23:16] = 8'(sl.errors);
          if (sl.state == STATE_FREE && sl.expected != 0) mask = 32'h00FF_0000;
          if (sl.state == STATE_CLOSING) mask[15:0] = '0;
          if (sl.errors_unknown) mask[23:16] = '0;
        end
      end else if (a >= ADDR_STRIPE_CFG && a < ADDR_STRIPE_CFG + 32) begin
        s = (a - ADDR_STRIPE_CFG) / 4;
        sl = slot[s];
        value[15:0] = sl.frag_mask;
        value[27:16] = 12'(sl.expected);
        if (sl.state == STATE_FREE && sl.expected != 0) mask = '0;
      end else begin
        error = 1;
      end
    endfunction

    function bit is_core_register(logic [11:0] address);
      logic [11:0] a;
      a = {address[11:2], 2'b00};
      return a == ADDR_CMD || a == ADDR_IRQ_STATUS || a == ADDR_IRQ_ENABLE ||
             (a >= ADDR_STRIPE_STATE && a < ADDR_STRIPE_CFG + 32) || a >= ADDR_COEF && a < 12'h800;
    endfunction

    function bit is_read_only(logic [11:0] address);
      logic [11:0] a;
      a = {address[11:2], 2'b00};
      return a == ADDR_ID || (a >= ADDR_STRIPE_STATE && a < ADDR_STRIPE_CFG + 32);
    endfunction

    // register writes other than CMD and COEF; returns the expected pslverr
    function bit write(logic [11:0] address, logic [31:0] value);
      logic [11:0] a;
      a = {address[11:2], 2'b00};
      if (is_read_only(a)) return 1;
      if (a == ADDR_ARG) arg = value;
      else if (a >= ADDR_MATRIX && a < ADDR_MATRIX + 16) matrix[(a - ADDR_MATRIX) / 4] = value;
      else if (a == ADDR_IRQ_STATUS) begin
        irq_status &= ~value[16:0];
        irq_unknown &= ~value[16:0];
      end
      else if (a == ADDR_IRQ_ENABLE) irq_enable = value[16:0];
      else return 1;
      return 0;
    endfunction

    function bit irq_level();
      return (irq_status & irq_enable) != 0;
    endfunction
  endclass

endpackage
