// ============================================================================
// sync_refiner_model_pkg.sv - bit-exact reference model of the refiner
// ============================================================================

package sync_refiner_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int CELLS       = 3;
  localparam int BANKS       = 9;
  localparam int WINDOW      = 8;
  localparam int ELEMENTS    = 144;
  localparam int HYPOTHESES  = 8;
  localparam int CANDIDATES  = 16;
  localparam int GOLD_BITS   = 2 * ELEMENTS;
  localparam int GOLD_OFFSET = 1600;
  localparam int SYMBOL_BEATS = 240;
  localparam int GOLD_LENGTH  = GOLD_OFFSET + GOLD_BITS + 31;

  typedef bit [GOLD_BITS-1:0] gold_t;

  // ==========================================================================
  // Configuration set of one cell_number
  // ==========================================================================

  class cell_config;
    bit        enable;
    bit [9:0]  nid;
    bit [15:0] tc0;
    bit [15:0] fc0;
    bit [15:0] th0;
    bit [15:0] fh0;
    bit [2:0]  levels;
    bit [15:0] thresh;
    bit [15:0] da;
    bit [15:0] dr;
    bit [15:0] sa;
    bit [15:0] sr;
    bit [11:0] nref;

    // Gold sequences, kept for the identity they were made for
    protected gold_t gold_cache [HYPOTHESES];
    protected bit    gold_ready;
    protected bit [9:0] gold_nid;

    function new();
      enable     = 0;
      nid        = '0;
      tc0        = '0;
      fc0        = '0;
      th0        = '0;
      fh0        = '0;
      levels     = '0;
      thresh     = '0;
      da         = '0;
      dr         = '0;
      sa         = '0;
      sr         = '0;
      nref       = '0;
      gold_ready = 0;
      gold_nid   = '0;
    endfunction

    function cell_config copy();
      cell_config other = new();
      other.enable = enable;
      other.nid    = nid;
      other.tc0    = tc0;
      other.fc0    = fc0;
      other.th0    = th0;
      other.fh0    = fh0;
      other.levels = levels;
      other.thresh = thresh;
      other.da     = da;
      other.dr     = dr;
      other.sa     = sa;
      other.sr     = sr;
      other.nref   = nref;
      return other;
    endfunction

    function int finest_level();
      return (levels == 0) ? 1 : int'(levels);
    endfunction

    // Register byte at a set offset, as the ring reads it back
    function bit [7:0] register_byte(int offset);
      case (offset)
        8'h00:   return {7'd0, enable};
        8'h01:   return nid[7:0];
        8'h02:   return {6'd0, nid[9:8]};
        8'h03:   return tc0[7:0];
        8'h04:   return tc0[15:8];
        8'h05:   return fc0[7:0];
        8'h06:   return fc0[15:8];
        8'h07:   return th0[7:0];
        8'h08:   return th0[15:8];
        8'h09:   return fh0[7:0];
        8'h0A:   return fh0[15:8];
        8'h0B:   return {5'd0, levels};
        8'h0C:   return thresh[7:0];
        8'h0D:   return thresh[15:8];
        8'h0E:   return da[7:0];
        8'h0F:   return da[15:8];
        8'h10:   return dr[7:0];
        8'h11:   return dr[15:8];
        8'h12:   return sa[7:0];
        8'h13:   return sa[15:8];
        8'h14:   return sr[7:0];
        8'h15:   return sr[15:8];
        8'h16:   return nref[7:0];
        8'h17:   return {4'd0, nref[11:8]};
        default: return 8'h00;
      endcase
    endfunction

    // Register write at a set offset, keeping only the listed bits
    function void write_byte(int offset, bit [7:0] value);
      case (offset)
        8'h00: enable       = value[0];
        8'h01: nid[7:0]     = value;
        8'h02: nid[9:8]     = value[1:0];
        8'h03: tc0[7:0]     = value;
        8'h04: tc0[15:8]    = value;
        8'h05: fc0[7:0]     = value;
        8'h06: fc0[15:8]    = value;
        8'h07: th0[7:0]     = value;
        8'h08: th0[15:8]    = value;
        8'h09: fh0[7:0]     = value;
        8'h0A: fh0[15:8]    = value;
        8'h0B: levels       = value[2:0];
        8'h0C: thresh[7:0]  = value;
        8'h0D: thresh[15:8] = value;
        8'h0E: da[7:0]      = value;
        8'h0F: da[15:8]     = value;
        8'h10: dr[7:0]      = value;
        8'h11: dr[15:8]     = value;
        8'h12: sa[7:0]      = value;
        8'h13: sa[15:8]     = value;
        8'h14: sr[7:0]      = value;
        8'h15: sr[15:8]     = value;
        8'h16: nref[7:0]    = value;
        8'h17: nref[11:8]   = value[3:0];
        default: ;
      endcase
    endfunction

    function gold_t gold(int hypothesis);
      if (!gold_ready || gold_nid != nid) begin
        for (int h = 0; h < HYPOTHESES; h++) begin
          gold_cache[h] = gold_sequence(nid, h);
        end
        gold_ready = 1;
        gold_nid   = nid;
      end
      return gold_cache[hypothesis];
    endfunction
  endclass

  // ==========================================================================
  // Gold sequence
  // ==========================================================================

  function automatic bit [30:0] gold_init(bit [9:0] nid, int hypothesis);
    int unsigned value;
    value = (32'd1 << 11) * (hypothesis + 1) * (nid / 4 + 1)
          + (32'd1 << 6) * (hypothesis + 1)
          + (nid % 4);
    return value[30:0];
  endfunction

  // c(n) for n = 0 to 287, bit n of the result
  function automatic gold_t gold_sequence(bit [9:0] nid, int hypothesis);
    bit        x1 [GOLD_LENGTH];
    bit        x2 [GOLD_LENGTH];
    bit [30:0] init;
    gold_t     sequence_bits;
    init = gold_init(nid, hypothesis);
    for (int i = 0; i < 31; i++) begin
      x1[i] = (i == 0);
      x2[i] = init[i];
    end
    for (int n = 0; n + 31 < GOLD_LENGTH; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    for (int n = 0; n < GOLD_BITS; n++) begin
      sequence_bits[n] = x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET];
    end
    return sequence_bits;
  endfunction

  // ==========================================================================
  // Quarter-wave table and sine, cosine
  // ==========================================================================

  function automatic int quarter_wave(int r);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(r) + 0.5) / 1024.0;
    return int'(511.0 * $sin(angle));
  endfunction

  typedef int table_t [256];

  function automatic table_t quarter_table();
    table_t values;
    for (int r = 0; r < 256; r++) begin
      values[r] = quarter_wave(r);
    end
    return values;
  endfunction

  function automatic void sine_cosine(const ref table_t values, input bit [15:0] phase,
                                      output int sine, output int cosine);
    bit [9:0] index;
    int       r;
    index = phase[15:6];
    r     = int'(index[7:0]);
    case (index[9:8])
      2'd0: begin sine =  values[r];       cosine =  values[255 - r]; end
      2'd1: begin sine =  values[255 - r]; cosine = -values[r];       end
      2'd2: begin sine = -values[r];       cosine = -values[255 - r]; end
      default: begin sine = -values[255 - r]; cosine = values[r];    end
    endcase
  endfunction

  // ==========================================================================
  // Element placement
  // ==========================================================================

  function automatic int element_symbol(int n);
    if (n < 60) return 0;
    if (n < 84) return 1;
    return 2;
  endfunction

  function automatic int element_subcarrier(int n, int offset);
    int m;
    if (n < 60) return 4 * n + offset;
    if (n < 84) begin
      m = n - 60;
      return (m < 12) ? 4 * m + offset : 4 * (m + 36) + offset;
    end
    return 4 * (n - 84) + offset;
  endfunction

  // Element index of a beat, or -1 when the beat holds no element
  function automatic int beat_element(int symbol, int beat, int offset);
    int m;
    if (beat % 4 != offset) return -1;
    m = beat / 4;
    case (symbol)
      0: return m;
      1: begin
        if (m < 12) return 60 + m;
        if (m >= 48) return 72 + (m - 48);
        return -1;
      end
      2: return 84 + m;
      default: return -1;
    endcase
  endfunction

  // ==========================================================================
  // Block exponent and mantissas
  // ==========================================================================

  function automatic int block_exponent(const ref int raw_i [ELEMENTS], const ref int raw_q [ELEMENTS]);
    int peak;
    int u;
    peak = 0;
    for (int n = 0; n < ELEMENTS; n++) begin
      u = (raw_i[n] >= 0) ? raw_i[n] : -raw_i[n] - 1;
      if (u > peak) peak = u;
      u = (raw_q[n] >= 0) ? raw_q[n] : -raw_q[n] - 1;
      if (u > peak) peak = u;
    end
    for (int e = 0; e < 4; e++) begin
      if (peak < (1 << (11 + e))) return e;
    end
    return 4;
  endfunction

  function automatic int mantissa(int raw, int exponent);
    return raw >>> exponent;
  endfunction

  // ==========================================================================
  // Predicted phase ramp
  // ==========================================================================

  function automatic int signed_burst_distance(bit [11:0] burst, bit [11:0] nref);
    bit [11:0] difference;
    difference = burst - nref;
    return int'($signed(difference));
  endfunction

  function automatic bit [15:0] ramp_phase(cell_config cfg, bit [11:0] burst, int symbol);
    int        d;
    int        t;
    bit [15:0] a;
    bit [15:0] b;
    d = signed_burst_distance(burst, cfg.nref);
    t = d * (d - 1) / 2;
    a = 16'(int'($signed(cfg.da)) * d + int'($signed(cfg.dr)) * t);
    b = 16'(int'($signed(cfg.sa)) + int'($signed(cfg.sr)) * d);
    return 16'(a + symbol * b);
  endfunction

  // ==========================================================================
  // Bank array image
  // ==========================================================================

  class bank_image;
    int        write_bank;
    bit        valid    [BANKS][CELLS];
    bit [11:0] burst    [BANKS][CELLS];
    int        exponent [BANKS][CELLS];
    int        mant_i   [BANKS][CELLS][ELEMENTS];
    int        mant_q   [BANKS][CELLS][ELEMENTS];

    function new();
      write_bank = BANKS - 1;
      foreach (valid[b, c]) begin
        valid[b][c]    = 0;
        burst[b][c]    = '0;
        exponent[b][c] = 0;
      end
      foreach (mant_i[b, c, n]) begin
        mant_i[b][c][n] = 0;
        mant_q[b][c][n] = 0;
      end
    endfunction

    function bank_image copy();
      bank_image other = new();
      other.write_bank = write_bank;
      other.valid      = valid;
      other.burst      = burst;
      other.exponent   = exponent;
      other.mant_i     = mant_i;
      other.mant_q     = mant_q;
      return other;
    endfunction

    function int slot_bank(int slot);
      return (write_bank + 1 + slot) % BANKS;
    endfunction

    function bit slot_valid(int slot, int cell_number);
      return valid[slot_bank(slot)][cell_number];
    endfunction

    function int valid_slots(int cell_number);
      int count = 0;
      for (int p = 0; p < WINDOW; p++) begin
        if (slot_valid(p, cell_number)) count++;
      end
      return count;
    endfunction

    function void clear_cell(int cell_number);
      for (int b = 0; b < BANKS; b++) valid[b][cell_number] = 0;
    endfunction
  endclass

  // ==========================================================================
  // Capture writer
  // ==========================================================================

  // Beat outcome flags
  localparam int BEAT_NEW_BURST = 1;
  localparam int BEAT_BLOCK_END = 2;
  localparam int BEAT_ABANDON   = 4;

  class capture_model;
    bank_image image;

    // Applied identity of each cell_number
    bit       enable     [CELLS];
    bit [9:0] nid        [CELLS];
    bit [1:0] generation [CELLS];

    // Write bank burst
    bit        have_burst;
    bit [11:0] current_burst;

    // Block in progress
    bit       active;
    int       block_cell;
    int       block_symbol;
    int       block_beat;
    int       block_offset;
    bit [1:0] block_generation;
    int       raw_i [ELEMENTS];
    int       raw_q [ELEMENTS];
    bit       symbol_first;

    // Cells made fresh by the last new burst, and the cell_number of the last block end
    bit fresh [CELLS];
    int last_block_cell;

    function new();
      image = new();
      foreach (enable[c]) begin
        enable[c]     = 0;
        nid[c]        = '0;
        generation[c] = '0;
        fresh[c]      = 0;
      end
      foreach (raw_i[n]) begin
        raw_i[n] = 0;
        raw_q[n] = 0;
      end
      have_burst       = 0;
      current_burst    = '0;
      active           = 0;
      block_cell       = 0;
      block_symbol     = 0;
      block_beat       = 0;
      block_offset     = 0;
      block_generation = '0;
      symbol_first     = 1;
      last_block_cell  = 0;
    endfunction

    // Clock domain reset: flags, write bank, burst and block state
    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < CELLS; c++) image.valid[b][c] = 0;
      end
      image.write_bank = BANKS - 1;
      have_burst       = 0;
      active           = 0;
      symbol_first     = 1;
      for (int c = 0; c < CELLS; c++) begin
        enable[c] = 0;
        nid[c]    = '0;
      end
    endfunction

    // Applied set: an identity change clears the flags and bumps the generation
    function bit apply_identity(int cell_number, bit new_enable, bit [9:0] new_nid);
      if (new_enable == enable[cell_number] && new_nid == nid[cell_number]) return 0;
      enable[cell_number]     = new_enable;
      nid[cell_number]        = new_nid;
      generation[cell_number] = generation[cell_number] + 2'd1;
      image.clear_cell(cell_number);
      return 1;
    endfunction

    function void finish_block();
      int        e;
      int        bank;
      bank = image.write_bank;
      e = block_exponent(raw_i, raw_q);
      for (int n = 0; n < ELEMENTS; n++) begin
        image.mant_i[bank][block_cell][n] = mantissa(raw_i[n], e);
        image.mant_q[bank][block_cell][n] = mantissa(raw_q[n], e);
      end
      image.exponent[bank][block_cell] = e;
      image.burst[bank][block_cell]    = current_burst;
      if (enable[block_cell] && generation[block_cell] == block_generation) begin
        image.valid[bank][block_cell] = 1;
      end
      last_block_cell = block_cell;
    endfunction

    // One accepted beat; returns the outcome flags
    function int beat(bit [15:0] user, bit [31:0] data, bit last);
      int        cell_number;
      int        symbol;
      bit [11:0] burst_number;
      int        outcome;
      int        element;
      bit        was_first;
      cell_number         = int'(user[1:0]);
      symbol       = int'(user[3:2]);
      burst_number = user[15:4];
      outcome      = 0;

      // Beats outside the PBCH are ignored
      if (cell_number == 3 || symbol == 3) return 0;

      // Burst change
      if (!have_burst) begin
        have_burst    = 1;
        current_burst = burst_number;
      end else if (burst_number != current_burst) begin
        for (int c = 0; c < CELLS; c++) fresh[c] = image.valid[image.write_bank][c];
        image.write_bank = (image.write_bank + 1) % BANKS;
        for (int c = 0; c < CELLS; c++) image.valid[image.write_bank][c] = 0;
        current_burst = burst_number;
        if (active) outcome |= BEAT_ABANDON;
        active  = 0;
        outcome |= BEAT_NEW_BURST;
      end

      was_first    = symbol_first;
      symbol_first = last;

      // Continuation of the block in progress
      if (active) begin
        if (cell_number != block_cell || symbol != block_symbol) begin
          active  = 0;
          outcome |= BEAT_ABANDON;
        end else begin
          element = beat_element(symbol, block_beat, block_offset);
          if (element >= 0) begin
            raw_i[element] = int'($signed(data[31:16]));
            raw_q[element] = int'($signed(data[15:0]));
          end
          if (last != (block_beat == SYMBOL_BEATS - 1)) begin
            active  = 0;
            outcome |= BEAT_ABANDON;
          end else if (last) begin
            if (block_symbol == 2) begin
              active = 0;
              finish_block();
              outcome |= BEAT_BLOCK_END;
            end else begin
              block_symbol++;
              block_beat = 0;
            end
          end else begin
            block_beat++;
          end
          return outcome;
        end
      end

      // Start of a block
      if (was_first && symbol == 0 && enable[cell_number]) begin
        active           = 1;
        block_cell       = cell_number;
        block_symbol     = 0;
        block_beat       = 0;
        block_offset     = int'(nid[cell_number] % 4);
        block_generation = generation[cell_number];
        element = beat_element(0, 0, block_offset);
        if (element >= 0) begin
          raw_i[element] = int'($signed(data[31:16]));
          raw_q[element] = int'($signed(data[15:0]));
        end
        if (last) begin
          active  = 0;
          outcome |= BEAT_ABANDON;
        end else begin
          block_beat = 1;
        end
      end
      return outcome;
    endfunction
  endclass

  // ==========================================================================
  // Cell state and result record
  // ==========================================================================

  class cell_state;
    bit [15:0] tc;
    bit [15:0] fc;
    int        level;
    bit        tracking;
    bit [4:0]  vote;
    bit        lock;
    bit        overrun;
    bit        weak_flag;

    function new();
      tc       = '0;
      fc       = '0;
      level    = 0;
      tracking = 0;
      vote     = 5'd16;
      lock     = 0;
      overrun  = 0;
      weak_flag = 0;
    endfunction

    function cell_state copy();
      cell_state other = new();
      other.tc       = tc;
      other.fc       = fc;
      other.level    = level;
      other.tracking = tracking;
      other.vote     = vote;
      other.lock     = lock;
      other.overrun  = overrun;
      other.weak_flag = weak_flag;
      return other;
    endfunction

    // Applying a set, and loss of lock
    function void restart(cell_config cfg);
      tc       = cfg.tc0;
      fc       = cfg.fc0;
      level    = 0;
      tracking = 0;
      vote     = 5'd16;
      weak_flag = 0;
    endfunction
  endclass

  typedef struct packed {
    bit [15:0] tc;
    bit [15:0] fc;
    bit [15:0] metric;
    bit [1:0]  cell_number;
    bit        overrun;
    bit        lock;
    bit        tracking;
    bit [2:0]  level;
    bit [2:0]  hypothesis;
    bit [4:0]  vote;
  } record_t;

  function automatic string record_text(record_t r);
    return $sformatf("tc=%04h fc=%04h metric=%04h cell=%0d overrun=%0d lock=%0d tracking=%0d level=%0d hyp=%0d vote=%0d",
                     r.tc, r.fc, r.metric, r.cell_number, r.overrun, r.lock, r.tracking, r.level,
                     r.hypothesis, r.vote);
  endfunction

  // ==========================================================================
  // Search step
  // ==========================================================================

  class step_outcome;
    int metric  [CANDIDATES];
    int hypothesis [CANDIDATES];
    int winner;
    int slots_valid;
    int window_exponent;

    function new();
      foreach (metric[n]) begin
        metric[n]     = 0;
        hypothesis[n] = 0;
      end
      winner          = 0;
      slots_valid     = 0;
      window_exponent = 0;
    endfunction
  endclass

  function automatic bit [15:0] candidate_timing(cell_state st, cell_config cfg, int n);
    bit [15:0] half;
    half = cfg.th0 >> st.level;
    return 16'(int'(st.tc) + (2 * (n % 4) - 3) * int'(half));
  endfunction

  function automatic bit [15:0] candidate_frequency(cell_state st, cell_config cfg, int n);
    bit [15:0] half;
    half = cfg.fh0 >> st.level;
    return 16'(int'(st.fc) + (2 * (n / 4) - 3) * int'(half));
  endfunction

  function automatic int magnitude(int a, int b);
    int x;
    int y;
    x = (a < 0) ? -a : a;
    y = (b < 0) ? -b : b;
    return (x > y) ? x + (y >> 1) : y + (x >> 1);
  endfunction

  // All 16 candidates over the snapshot of one cell_number
  function automatic step_outcome run_step(cell_config cfg, cell_state st, bank_image image, int cell_number);
    step_outcome result = new();
    table_t      values;
    gold_t       gold [HYPOTHESES];
    int          offset;
    bit          slot_on   [WINDOW];
    int          slot_bank [WINDOW];
    int          shift     [WINDOW];
    bit [15:0]   ramp      [WINDOW][3];
    int          largest;
    int          best;
    int          best_index;

    values = quarter_table();
    for (int h = 0; h < HYPOTHESES; h++) gold[h] = cfg.gold(h);
    offset = int'(cfg.nid % 4);

    // Snapshot and alignment
    largest = 0;
    for (int p = 0; p < WINDOW; p++) begin
      slot_bank[p] = image.slot_bank(p);
      slot_on[p]   = image.valid[slot_bank[p]][cell_number];
      if (slot_on[p]) begin
        result.slots_valid++;
        if (image.exponent[slot_bank[p]][cell_number] > largest) largest = image.exponent[slot_bank[p]][cell_number];
        for (int s = 0; s < 3; s++) ramp[p][s] = ramp_phase(cfg, image.burst[slot_bank[p]][cell_number], s);
      end
    end
    result.window_exponent = largest;
    for (int p = 0; p < WINDOW; p++) begin
      shift[p] = slot_on[p] ? largest - image.exponent[slot_bank[p]][cell_number] : 0;
    end

    // Candidates
    for (int n = 0; n < CANDIDATES; n++) begin
      bit [15:0] tau;
      bit [15:0] freq;
      int        acc_i [HYPOTHESES];
      int        acc_q [HYPOTHESES];
      int        lane_metric;
      int        lane_hypothesis;
      tau  = candidate_timing(st, cfg, n);
      freq = candidate_frequency(st, cfg, n);
      foreach (acc_i[h]) begin
        acc_i[h] = 0;
        acc_q[h] = 0;
      end
      for (int p = 0; p < WINDOW; p++) begin
        if (!slot_on[p]) continue;
        for (int e = 0; e < ELEMENTS; e++) begin
          int        s;
          int        k;
          bit [15:0] phase;
          int        sine;
          int        cosine;
          int        x_i;
          int        x_q;
          int        y_i;
          int        y_q;
          s = element_symbol(e);
          k = element_subcarrier(e, offset);
          phase = 16'(ramp[p][s] + 16'((p - 7) * int'(freq)) - 16'(k * int'(tau)));
          sine_cosine(values, phase, sine, cosine);
          x_i = image.mant_i[slot_bank[p]][cell_number][e] >>> shift[p];
          x_q = image.mant_q[slot_bank[p]][cell_number][e] >>> shift[p];
          y_i = (x_i * cosine + x_q * sine) >>> 9;
          y_q = (x_q * cosine - x_i * sine) >>> 9;
          for (int h = 0; h < HYPOTHESES; h++) begin
            bit c0;
            bit c1;
            c0 = gold[h][2 * e];
            c1 = gold[h][2 * e + 1];
            acc_i[h] += (c0 ? -y_i : y_i) + (c1 ? -y_q : y_q);
            acc_q[h] += (c0 ? -y_q : y_q) - (c1 ? -y_i : y_i);
          end
        end
      end

      // Lane metric, lowest hypothesis on a tie
      lane_metric     = -1;
      lane_hypothesis = 0;
      for (int h = 0; h < HYPOTHESES; h++) begin
        int m;
        m = magnitude(acc_i[h], acc_q[h]);
        if (m > lane_metric) begin
          lane_metric     = m;
          lane_hypothesis = h;
        end
      end
      result.metric[n]     = lane_metric;
      result.hypothesis[n] = lane_hypothesis;
    end

    // Winner, lowest candidate on a tie
    best       = -1;
    best_index = 0;
    for (int n = 0; n < CANDIDATES; n++) begin
      if (result.metric[n] > best) begin
        best       = result.metric[n];
        best_index = n;
      end
    end
    result.winner = best_index;
    return result;
  endfunction

  // ==========================================================================
  // Decision
  // ==========================================================================

  // Updates the state and returns the record of the step
  function automatic record_t decide(cell_config cfg, cell_state st, step_outcome outcome, int cell_number);
    record_t   r;
    int        n;
    int        full;
    bit [15:0] reported;
    bit        locked;
    bit        hold;
    int        finest;
    bit [15:0] half_t;
    bit [15:0] half_f;
    int        column_t;
    int        column_f;

    n        = outcome.winner;
    full     = outcome.metric[n];
    reported = 16'(full >> 8);
    locked   = (reported >= cfg.thresh);
    hold     = !locked && st.tracking && !st.weak_flag;
    finest   = cfg.finest_level();
    column_t = n % 4;
    column_f = n / 4;

    r.metric     = reported;
    r.cell_number       = 2'(cell_number);
    r.overrun    = 0;
    r.lock       = locked;
    r.level      = 3'(st.level);
    r.hypothesis = 3'(outcome.hypothesis[n]);

    // The first tracking step below THRESH keeps the whole state
    if (!locked) begin
      if (!hold) st.restart(cfg);
    end else if (!st.tracking) begin
      st.tc    = candidate_timing(st, cfg, n);
      st.fc    = candidate_frequency(st, cfg, n);
      st.level = st.level + 1;
      if (st.level == finest) begin
        st.tracking = 1;
        st.vote     = 5'd16;
      end
    end else begin
      half_t = cfg.th0 >> st.level;
      half_f = cfg.fh0 >> st.level;
      if (column_t >= 2) st.vote = st.vote + 5'd1;
      else               st.vote = st.vote - 5'd1;
      if (st.vote == 5'd31) begin
        st.tc   = 16'(st.tc + 2 * half_t);
        st.vote = 5'd16;
      end else if (st.vote == 5'd0) begin
        st.tc   = 16'(st.tc - 2 * half_t);
        st.vote = 5'd16;
      end
      if (column_f == 0) st.fc = 16'(st.fc - 2 * half_f);
      if (column_f == 3) st.fc = 16'(st.fc + 2 * half_f);
    end
    st.lock    = locked;
    st.overrun = 0;
    st.weak_flag = hold;

    r.tc       = st.tc;
    r.fc       = st.fc;
    r.tracking = st.tracking;
    r.vote     = st.vote;
    return r;
  endfunction

  // Abandoned step: state kept, metric and hypothesis 0
  function automatic record_t overrun_record(cell_config cfg, cell_state st, int cell_number);
    record_t r;
    r.tc         = st.tc;
    r.fc         = st.fc;
    r.metric     = '0;
    r.cell_number       = 2'(cell_number);
    r.overrun    = 1;
    r.lock       = (cfg.thresh == 0);
    r.tracking   = st.tracking;
    r.level      = 3'(st.level);
    r.hypothesis = '0;
    r.vote       = st.vote;
    st.lock      = r.lock;
    st.overrun   = 1;
    return r;
  endfunction

  // ==========================================================================
  // Status registers
  // ==========================================================================

  function automatic bit [7:0] status_byte(cell_state st, bit enabled, int offset);
    case (offset)
      0: return {1'b0, st.overrun, 3'(st.level), st.lock, st.tracking, enabled};
      1: return st.tc[7:0];
      2: return st.tc[15:8];
      3: return st.fc[7:0];
      4: return st.fc[15:8];
      5: return {3'd0, st.vote};
      default: return 8'h00;
    endcase
  endfunction

endpackage
