// ============================================================================
// sync_refiner_tb.sv - self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module sync_refiner_tb;

  import sync_refiner_model_pkg::*;
  import sync_refiner_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks, ports and the design
  // ==========================================================================

  real         clk_period  = 8.695;
  real         ring_period = 50.0;
  int          seed        = 1;
  string       test_name   = "search";
  bit          xcheck      = 0;
  longint      cycle_limit = 400000;

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic [31:0] fft_tdata     = '0;
  logic        fft_tvalid    = 1'b0;
  logic        fft_tlast     = 1'b0;
  logic [15:0] fft_tuser     = '0;
  logic        fft_tready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tready    = 1'b1;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b1;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  sync_refiner dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fft_tdata      (fft_tdata),
    .fft_tvalid     (fft_tvalid),
    .fft_tlast      (fft_tlast),
    .fft_tuser      (fft_tuser),
    .fft_tready     (fft_tready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    if ($test$plusargs("xcheck")) xcheck = 1;
  end


  // Both resets fall before the first clock edge
  initial begin
    #0.0005;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    #0.001;
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #0.003;
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Scoreboard and bench state
  // ==========================================================================

  scoreboard   sb;
  cell_config  ring_set  [CELLS];
  bit          committed [CELLS];
  cell_signal  signal    [CELLS];
  int          bench_errors = 0;
  longint      cycle        = 0;
  longint      ring_cycle   = 0;
  bit          clk_seen_reset  = 0;
  bit          ring_seen_reset = 0;
  int          clk_edges    = 0;
  int          ring_edges   = 0;
  bit [7:0]    read_value   [256];
  bit          status_check = 1;
  longint      status_blind_until = 0;
  bit          stream_abort = 0;
  int          clk_low_time = 0;
  bit [7:0]    value_sink   = '0;

  localparam int PASS_CYCLES = WINDOW * ELEMENTS;

  initial begin
    sb = new();
    for (int c = 0; c < CELLS; c++) begin
      ring_set[c]  = new();
      committed[c] = 0;
      signal[c]    = new();
    end
    foreach (read_value[a]) read_value[a] = '0;
    if ($test$plusargs("verbose")) sb.verbose = 1;
  end

  function automatic void error(string text);
    bench_errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Clock domain monitors
  // ==========================================================================

  logic        hold_valid = 1'b0;
  logic [63:0] hold_data  = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_low_time = rst_n ? 0 : clk_low_time + 1;
    if (!rst_n) begin
      if (clk_seen_reset && fft_tready !== 1'b0) error("fft_tready high in reset");
      if (clk_seen_reset && res_tvalid !== 1'b0) error("res_tvalid high in reset");
      clk_seen_reset = 1;
      clk_edges      = 0;
      hold_valid     = 1'b0;
    end else if (clk_seen_reset) begin
      clk_edges = clk_edges + 1;

      // Ready rises in the third cycle and stays high
      if (clk_edges <= 2 && fft_tready !== 1'b0) error($sformatf("fft_tready high %0d cycles after reset", clk_edges));
      if (clk_edges >= 4 && fft_tready !== 1'b1) error("fft_tready low out of reset");
      if (clk_edges <= 2 && res_tvalid !== 1'b0) error("res_tvalid high right after reset");

      // Beats
      if (fft_tvalid && fft_tready) void'(sb.beat(cycle, fft_tuser, fft_tdata, fft_tlast));

      // Records, held while not ready
      if (hold_valid && (res_tvalid !== 1'b1 || res_tdata !== hold_data)) error("record changed while res_tready was low");
      if (res_tvalid === 1'b1 && res_tready) sb.check_record(cycle, res_tdata);
      hold_valid = (res_tvalid === 1'b1) && !res_tready;
      hold_data  = res_tdata;
      sb.settle(cycle);
    end

    // Unknown outputs in four-state runs
    if (xcheck && clk_seen_reset) begin
      if ($isunknown(fft_tready)) error("fft_tready unknown");
      if ($isunknown(res_tvalid)) error("res_tvalid unknown");
      if (res_tvalid === 1'b1 && $isunknown(res_tdata)) error("res_tdata unknown while valid");
    end
  end

  // ==========================================================================
  // Ring monitor: two-cycle forwarding, frame actions, read data
  // ==========================================================================

  typedef struct packed {
    bit       valid;
    bit [7:0] data;
    bit [7:0] mask;
    bit       read;
    bit [7:0] address;
  } ring_expect_t;

  ring_expect_t ring_next  = '0;
  ring_expect_t ring_after = '0;
  int           frame_position = 0;
  bit [1:0]     frame_operation = '0;
  bit [5:0]     frame_hops = '0;
  bit [7:0]     frame_address = '0;

  function automatic bit [7:0] register_value(bit [7:0] address, output bit [7:0] mask);
    int c;
    int offset;
    mask = 8'hFF;
    if (address < 8'h60) begin
      c      = address / 8'h20;
      offset = address % 8'h20;
      return ring_set[c].register_byte(offset);
    end
    if (address == 8'h60) return 8'h00;
    if (address == 8'h61) begin
      mask = 8'h8F;
      return {5'd0, committed[2], committed[1], committed[0]};
    end
    if (address == 8'h62) return 8'hB5;
    if (address == 8'h63) begin
      if (clk_edges < 20 && clk_low_time < 60) mask = 8'hFE;
      return {7'd0, rst_n && clk_edges >= 20};
    end
    if (address >= 8'h70 && address < 8'h88 && (address & 8'h07) < 6) begin
      c      = (address - 8'h70) / 8;
      offset = (address - 8'h70) % 8;
      if (!status_check || cycle < status_blind_until || sb.pending[c]) begin
        mask = (offset == 0) ? 8'h80 : ((offset == 5) ? 8'hE0 : 8'h00);
        return 8'h00;
      end
      return sb.status_value(c, offset, mask);
    end
    mask = 8'h00;
    return 8'h00;
  endfunction

  function automatic void register_write(bit [7:0] address, bit [7:0] data);
    int c;
    int offset;
    if (address < 8'h60) begin
      c      = address / 8'h20;
      offset = address % 8'h20;
      ring_set[c].write_byte(offset, data);
      if (offset < 8'h18) committed[c] = 0;
    end else if (address == 8'h60) begin
      for (int k = 0; k < CELLS; k++) begin
        if (data[k]) begin
          committed[k] = 1;
          if (rst_n) sb.commit(cycle, k, ring_set[k]);
        end
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_expect_t made;
    bit [7:0]     mask;
    bit [7:0]     value;
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      if (ring_seen_reset && ring_out_valid !== 1'b0) error("ring_out_valid high in reset");
      ring_seen_reset = 1;
      ring_edges      = 0;
      ring_next       = '0;
      ring_after      = '0;
      frame_position  = 0;
    end else if (ring_seen_reset) begin
      ring_edges = ring_edges + 1;

      // Output against the byte taken two cycles ago
      if (ring_out_valid !== ring_next.valid) begin
        error($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_next.valid));
      end else if (ring_next.valid && ((ring_out_data ^ ring_next.data) & ring_next.mask) != 0) begin
        error($sformatf("ring_out_data %02h, expected %02h under mask %02h%s", ring_out_data, ring_next.data, ring_next.mask,
                        ring_next.read ? $sformatf(" for a read of %02h", ring_next.address) : ""));
      end
      if (ring_next.read) read_value[ring_next.address] = ring_out_data;
      ring_next = ring_after;

      // Byte taken now
      made = '0;
      if (ring_edges >= 3 && ring_in_valid) begin
        made.valid = 1;
        made.mask  = 8'hFF;
        made.data  = ring_in_data;
        case (frame_position)
          0: begin
            frame_operation = ring_in_data[7:6];
            frame_hops      = ring_in_data[5:0];
            if (frame_operation == 2'b01 || frame_operation == 2'b10) begin
              made.data = (frame_hops == 0) ? {2'b11, 6'd0} : {frame_operation, 6'(frame_hops - 1)};
            end
            frame_position = 1;
          end
          1: begin
            frame_address  = ring_in_data;
            frame_position = 2;
          end
          default: begin
            if (frame_hops == 0 && frame_operation == 2'b10) begin
              value        = register_value(frame_address, mask);
              made.data    = value;
              made.mask    = mask;
              made.read    = 1;
              made.address = frame_address;
            end
            if (frame_hops == 0 && frame_operation == 2'b01) register_write(frame_address, ring_in_data);
            frame_position = 0;
          end
        endcase
      end else begin
        frame_position = 0;
      end
      ring_after = made;
    end

    if (xcheck && ring_seen_reset) begin
      if ($isunknown(ring_out_valid)) error("ring_out_valid unknown");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) error("ring_out_data unknown while valid");
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  int gap_percent = 0;

  task automatic clk_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // One beat, held until taken
  task automatic fft_beat(bit [15:0] user, bit [31:0] data, bit last);
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      fft_tvalid = 1'b0;
      fft_tdata  = $urandom();
      @(negedge clk);
    end
    fft_tvalid = 1'b1;
    fft_tuser  = user;
    fft_tdata  = data;
    fft_tlast  = last;
    do @(posedge clk); while (!(fft_tready === 1'b1 && rst_n === 1'b1));
    @(negedge clk);
    fft_tvalid = 1'b0;
    fft_tlast  = 1'b0;
  endtask

  function automatic bit [15:0] fft_user(int c, int symbol, int burst);
    return {12'(burst), 2'(symbol), 2'(c)};
  endfunction

  // Abandon styles
  localparam int WHOLE        = 0;
  localparam int EARLY_LAST   = 1;
  localparam int MISSING_LAST = 2;
  localparam int FOREIGN_BEAT = 3;

  task automatic send_symbol(int c, int symbol, int burst, const ref bit [31:0] beats [720], input int style = WHOLE);
    for (int j = 0; j < SYMBOL_BEATS; j++) begin
      bit last;
      last = (j == SYMBOL_BEATS - 1);
      if (style == EARLY_LAST && symbol == 1) begin
        if (j == 100) begin
          fft_beat(fft_user(c, symbol, burst), beats[symbol * SYMBOL_BEATS + j], 1'b1);
          return;
        end
      end
      if (style == MISSING_LAST && symbol == 2 && last) begin
        fft_beat(fft_user(c, symbol, burst), beats[symbol * SYMBOL_BEATS + j], 1'b0);
        fft_beat(fft_user(c, symbol, burst), $urandom(), 1'b1);
        return;
      end
      if (style == FOREIGN_BEAT && symbol == 1 && j == 60) begin
        fft_beat(fft_user((c + 1) % CELLS, symbol, burst), $urandom(), 1'b0);
      end

      // Odd beats of no cell or symbol between subcarriers
      if (j == 77 && symbol == 0) fft_beat(fft_user(3, 0, burst), $urandom(), 1'b0);
      if (j == 150 && symbol == 2) fft_beat(fft_user(c, 3, burst), $urandom(), 1'b0);
      fft_beat(fft_user(c, symbol, burst), beats[symbol * SYMBOL_BEATS + j], last);
    end
  endtask

  task automatic send_block(int c, int burst, int style = WHOLE);
    bit [31:0] beats [720];
    signal[c].block(ring_set[c], 12'(burst), beats);
    for (int symbol = 0; symbol < 3; symbol++) begin
      if (stream_abort) return;
      send_symbol(c, symbol, burst, beats, style);
      if (style == EARLY_LAST && symbol == 1) return;
      if (style == MISSING_LAST && symbol == 2) return;
    end
  endtask

  // Whole symbol that capture ignores
  task automatic send_foreign_symbol(int burst);
    for (int j = 0; j < SYMBOL_BEATS; j++) begin
      fft_beat(fft_user(3, j % 3, burst), $urandom(), j == SYMBOL_BEATS - 1);
    end
  endtask

  task automatic send_burst(int burst, bit [2:0] cells);
    for (int c = 0; c < CELLS; c++) begin
      if (cells[c] && !stream_abort) send_block(c, burst);
    end
  endtask

  // Ring bytes
  task automatic ring_byte(bit [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = value;
  endtask

  task automatic ring_gap(int cycles = 1);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data  = $urandom();
    end
  endtask

  task automatic ring_frame(bit [1:0] operation, bit [5:0] hops, bit [7:0] address, bit [7:0] data, int gap = 1);
    ring_byte({operation, hops});
    ring_byte(address);
    ring_byte(data);
    if (gap > 0) ring_gap(gap);
  endtask

  task automatic ring_write(bit [7:0] address, bit [7:0] data, int gap = 1);
    ring_frame(2'b01, 6'd0, address, data, gap);
  endtask

  // Value lands in read_value two cycles after the frame
  task automatic ring_read(bit [7:0] address, output bit [7:0] value);
    ring_frame(2'b10, 6'd0, address, $urandom(), 1);
    ring_gap(3);
    value = read_value[address];
  endtask

  task automatic write_set(int c, cell_config cfg);
    for (int offset = 0; offset < 8'h18; offset++) begin
      ring_write(8'(8'h20 * c + offset), cfg.register_byte(offset), (offset == 8'h17) ? 1 : 0);
    end
  endtask

  task automatic commit_cells(bit [2:0] cells);
    ring_write(8'h60, {5'd0, cells});
  endtask

  // Every register of every set, checked by the monitor against the mirror
  task automatic read_sets();
    bit [7:0] value;
    for (int c = 0; c < CELLS; c++) begin
      for (int offset = 0; offset < 8'h18; offset++) ring_read(8'(8'h20 * c + offset), value);
    end
  endtask

  // Random bytes in every set register, left uncommitted
  task automatic scramble_sets();
    for (int c = 0; c < CELLS; c++) begin
      for (int offset = 0; offset < 8'h18; offset++) begin
        ring_write(8'(8'h20 * c + offset), 8'($urandom_range(1, 255)), 0);
      end
    end
    ring_gap();
  endtask

  // Status of one cell read back and checked by the monitor
  task automatic read_status(int c);
    bit [7:0] value;
    for (int offset = 0; offset < 6; offset++) ring_read(8'(8'h70 + 8 * c + offset), value);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both domains at once, so no committed set survives
  task automatic reset_both(real length_ns);
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    sb.clk_reset(cycle);
    ring_reset_mirror();
    #(length_ns);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    status_blind_until = cycle + 600;
  endtask

  function automatic void ring_reset_mirror();
    for (int c = 0; c < CELLS; c++) begin
      ring_set[c]  = new();
      committed[c] = 0;
    end
  endfunction

  // The ring side sends every committed set again once clk is back
  task automatic reset_clk(real length_ns);
    rst_n        = 1'b0;
    stream_abort = 1;
    sb.clk_reset(cycle);
    #(length_ns);
    rst_n = 1'b1;
    for (int c = 0; c < CELLS; c++) begin
      if (committed[c]) sb.commit(cycle, c, ring_set[c]);
    end
    status_blind_until = cycle + 600;
  endtask

  task automatic reset_ring(real length_ns, bit on_edge = 1);
    if (on_edge) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_reset_mirror();
    #(length_ns);
    ring_rst_n = 1'b1;
    status_blind_until = cycle + 600;
  endtask

  // ==========================================================================
  // Cell settings
  // ==========================================================================

  function automatic cell_config default_set(int c, int levels);
    cell_config cfg = new();
    cfg.enable = 1;
    cfg.th0    = 16'd256;
    cfg.fh0    = 16'd8192;
    cfg.levels = 3'(levels);
    cfg.thresh = 16'd700;
    case (c)
      0: begin
        cfg.nid  = 10'd517;
        cfg.tc0  = 16'h0800;
        cfg.fc0  = 16'h0400;
        cfg.da   = 16'h2345;
        cfg.dr   = 16'h0013;
        cfg.sa   = 16'h0C00;
        cfg.sr   = 16'hFFF9;
        cfg.nref = 12'd200;
      end
      1: begin
        cfg.nid  = 10'd1002;
        cfg.tc0  = 16'hFF00;
        cfg.fc0  = 16'hF000;
        cfg.da   = 16'hE010;
        cfg.dr   = 16'hFFE3;
        cfg.sa   = 16'h3000;
        cfg.sr   = 16'h0021;
        cfg.nref = 12'd3000;
      end
      default: begin
        cfg.nid  = 10'd36;
        cfg.tc0  = 16'h0100;
        cfg.fc0  = 16'h0000;
        cfg.da   = 16'h0777;
        cfg.dr   = 16'h0002;
        cfg.sa   = 16'hF100;
        cfg.sr   = 16'h0005;
        cfg.nref = 12'd205;
      end
    endcase
    return cfg;
  endfunction

  // Truth placed so that the search lands a quarter spacing from the finest grid
  function automatic void default_signal(int c, cell_config cfg);
    signal[c].amplitude   = 1500 + 700 * c;
    signal[c].noise       = 6;
    signal[c].timing      = 16'(cfg.tc0 + 416);
    signal[c].frequency   = 16'(cfg.fc0 + 13312);
    signal[c].hypothesis  = (3 * c + 2) % 8;
    signal[c].phase_start = 16'(12345 * (c + 1));
    signal[c].peak_element = -1;
  endfunction

  task automatic configure(bit [2:0] cells, int levels);
    cell_config cfg;
    for (int c = 0; c < CELLS; c++) begin
      if (cells[c]) begin
        cfg = default_set(c, levels);
        default_signal(c, cfg);
        write_set(c, cfg);
      end
    end
    commit_cells(cells);
  endtask

  // Transfer and apply time when nothing holds the sets
  task automatic settle_sets();
    clk_wait(400);
    sb.apply_pending(cycle);
  endtask

  // ==========================================================================
  // Waits and expectations
  // ==========================================================================

  task automatic wait_records(int c, int count, int timeout);
    longint stop;
    stop = cycle + timeout;
    while (sb.records[c] < count && cycle < stop) @(negedge clk);
    if (sb.records[c] < count) error($sformatf("cell %0d gave %0d records, expected %0d", c, sb.records[c], count));
  endtask

  task automatic wait_total(int count, int timeout);
    longint stop;
    stop = cycle + timeout;
    while (sb.total_records < count && cycle < stop) @(negedge clk);
    if (sb.total_records < count) error($sformatf("%0d records, expected %0d", sb.total_records, count));
  endtask

  // Until no record has come for a while
  task automatic wait_quiet(int idle);
    int last_total;
    int still;
    last_total = sb.total_records;
    still      = 0;
    while (still < idle) begin
      @(negedge clk);
      if (sb.total_records != last_total) begin
        last_total = sb.total_records;
        still      = 0;
      end else begin
        still++;
      end
    end
  endtask

  // Gap after a burst: the rewrite must end before the next burst starts
  task automatic burst_gap();
    clk_wait(500);
  endtask

  // Eight bursts fill the window, and the ninth brings the eighth into it
  task automatic fill_window(bit [2:0] cells, ref int burst);
    for (int k = 0; k < WINDOW + 1; k++) begin
      send_burst(burst, cells);
      if (k == 1) send_foreign_symbol(burst);
      burst++;
      burst_gap();
    end
  endtask

  function automatic void expect_state(int c, bit tracking, string what);
    if (sb.state[c].tracking != tracking)
      error($sformatf("cell %0d %s: tracking %0d, expected %0d", c, what, sb.state[c].tracking, tracking));
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Three cells search, converge and track
  task automatic test_search();
    int burst = 200;
    configure(3'b111, 2);
    settle_sets();
    fill_window(3'b111, burst);
    if (sb.total_records != 0) error("record before the window was full");
    wait_total(6, 8 * STEP_READS);
    wait_quiet(2000);
    for (int c = 0; c < CELLS; c++) begin
      expect_state(c, 1, "after the search");
      read_status(c);
    end
    for (int k = 0; k < 4; k++) begin
      int earlier [CELLS];
      for (int c = 0; c < CELLS; c++) earlier[c] = sb.records[c];
      send_burst(burst, 3'b111);
      burst++;
      wait_quiet(STEP_READS + 1000);
      for (int c = 0; c < CELLS; c++) begin
        if (sb.records[c] != earlier[c] + 1) error($sformatf("cell %0d: %0d tracking records for one burst", c, sb.records[c] - earlier[c]));
      end
    end
    for (int c = 0; c < CELLS; c++) read_status(c);
  endtask

  // Overrun in search and tracking, then loss of lock
  task automatic test_overrun();
    int burst = 40;
    int count;
    configure(3'b010, 3);
    settle_sets();
    fill_window(3'b010, burst);

    // Burst during the first step
    clk_wait(1500);
    send_burst(burst, 3'b010);
    burst++;
    wait_records(1, 1, 2 * STEP_READS);
    if (sb.overruns[1] != 1) error("no overrun record for a burst during a search step");
    wait_quiet(STEP_READS + 1000);
    expect_state(1, 1, "after the search");

    // Burst during a tracking step
    burst_gap();
    send_burst(burst, 3'b010);
    burst++;
    burst_gap();
    clk_wait(800);
    count = sb.overruns[1];
    send_burst(burst, 3'b010);
    burst++;
    wait_quiet(STEP_READS + 1000);
    if (sb.overruns[1] != count + 1) error("no overrun record for a burst during a tracking step");

    // Weak bursts until lock is lost
    signal[1].amplitude = 0;
    signal[1].noise     = 40;
    for (int k = 0; k < 10 && sb.state[1].tracking; k++) begin
      send_burst(burst, 3'b010);
      burst++;
      clk_wait(STEP_READS + 1500);
    end
    if (sb.state[1].tracking) error("lock not lost on a weak signal");
    if (sb.last[1].lock || sb.last[1].tracking || sb.state[1].level != 0 || sb.last[1].tc != sb.applied[1].tc0
        || sb.last[1].fc != sb.applied[1].fc0 || sb.last[1].vote != 5'd16)
      error("loss of lock did not restart the search from TC0, FC0");
  endtask

  // Identity change in the middle of a block
  task automatic test_identity();
    int         burst = 900;
    bit [31:0]  beats [720];
    cell_config fresh_set;
    int         earlier;
    configure(3'b001, 2);
    settle_sets();
    signal[0].amplitude = 18000;
    send_burst(burst, 3'b001);
    burst++;
    burst_gap();

    // Strong block whose identity changes after its first symbol
    signal[0].block(ring_set[0], 12'(burst), beats);
    send_symbol(0, 0, burst, beats);
    fresh_set     = ring_set[0].copy();
    fresh_set.nid = 10'd518;
    ring_write(8'h01, fresh_set.nid[7:0]);
    commit_cells(3'b001);
    clk_wait(APPLY_LIMIT + 100);
    sb.settle(cycle);
    send_symbol(0, 1, burst, beats);
    send_symbol(0, 2, burst, beats);
    burst++;
    burst_gap();

    // Weaker cell under the new identity
    signal[0].amplitude = 900;
    for (int k = 0; k < WINDOW; k++) begin
      send_burst(burst, 3'b001);
      burst++;
      burst_gap();
    end
    if (sb.records[0] != 0) error("search started before eight blocks of the new identity");

    // Its block in the bank of the strong one is lost
    send_block(0, burst, EARLY_LAST);
    burst++;
    wait_records(0, 2, 3 * STEP_READS);
    wait_quiet(2000);
    expect_state(0, 1, "after the search");
    send_burst(burst, 3'b001);
    burst++;
    burst_gap();
    earlier = sb.records[0];
    send_burst(burst, 3'b001);
    burst++;
    wait_quiet(STEP_READS + 1000);
    if (sb.records[0] != earlier + 1) error("no tracking step over the slot of the lost block");

    // Other abandon styles
    send_block(0, burst, MISSING_LAST);
    burst++;
    burst_gap();
    send_block(0, burst, FOREIGN_BEAT);
    burst++;
    burst_gap();
    send_burst(burst, 3'b001);
    burst++;
    wait_quiet(STEP_READS + 1000);

    // Two identity changes during one block of each cell, which must stay invalid
    write_set(1, default_set(1, 2));
    write_set(2, default_set(2, 2));
    commit_cells(3'b110);
    settle_sets();
    for (int c = 0; c < CELLS; c++) begin
      signal[c].block(ring_set[c], 12'(burst), beats);
      send_symbol(c, 0, burst, beats);
      for (int k = 0; k < 2; k++) begin
        ring_write(8'(8'h20 * c + 1), ring_set[c].nid[7:0] ^ 8'h01);
        commit_cells(3'(1 << c));
        clk_wait(APPLY_LIMIT + 100);
        sb.settle(cycle);
      end
      send_symbol(c, 1, burst, beats);
      send_symbol(c, 2, burst, beats);
    end
    burst++;
    burst_gap();

    // Eight more bursts leave seven valid slots, and the ninth fills the window
    earlier = sb.total_records;
    for (int k = 0; k < WINDOW; k++) begin
      send_burst(burst, 3'b111);
      burst++;
      burst_gap();
    end
    clk_wait(STEP_READS + 500);
    if (sb.total_records != earlier) error("search started with a block of two identities ago in the window");
    send_burst(burst, 3'b111);
    wait_total(earlier + 1, 2 * STEP_READS);
    wait_quiet(1000);
  endtask

  // Gaps in the FFT stream and a full result FIFO
  task automatic test_stalls();
    int     burst = 3000;
    longint released;
    int     seen;
    configure(3'b111, 3);
    settle_sets();
    gap_percent = 30;
    for (int k = 0; k < WINDOW; k++) begin
      send_burst(burst, 3'b111);
      burst++;
      burst_gap();
    end
    res_tready = 1'b0;
    send_burst(burst, 3'b111);
    burst++;
    clk_wait(9 * (STEP_READS + 100));
    if (res_tvalid !== 1'b1) error("no record waiting after a long stall");

    // Eight records wait, and the ninth step starts only now
    @(negedge clk);
    res_tready = 1'b1;
    released   = cycle;
    wait_total(8, 200);
    seen = sb.total_records;
    clk_wait(STEP_READS - 200);
    if (sb.total_records != seen) error("a step ran while the result FIFO was full");
    wait_total(9, 2000);

    // Random ready for the rest of the search and the tracking
    fork
      begin : random_ready
        forever begin
          @(negedge clk);
          res_tready = ($urandom_range(99) < 40);
        end
      end
    join_none
    wait_quiet(STEP_READS * 2);
    for (int k = 0; k < 2; k++) begin
      send_burst(burst, 3'b111);
      burst++;
      wait_quiet(STEP_READS * 2);
    end
    disable fork;
    res_tready  = 1'b1;
    gap_percent = 0;
    wait_quiet(2000);
    for (int c = 0; c < CELLS; c++) expect_state(c, 1, "after the stalls");
  endtask

  // Register ring: forwarding, hop counts, read-back and writes during steps
  task automatic test_ring();
    int         burst = 1000;
    bit [7:0]   value;
    cell_config moved;
    bit [7:0]   read_only [] = '{8'h61, 8'h62, 8'h63, 8'h1F, 8'h3A, 8'h5F, 8'h64, 8'h6F, 8'h70, 8'h73, 8'h75,
                                 8'h76, 8'h7B, 8'h85, 8'h88, 8'hC0, 8'hFF};
    read_sets();
    configure(3'b001, 7);
    settle_sets();

    // Identity, marks, clock state and every register of every set
    ring_read(8'h62, value);
    ring_read(8'h61, value);
    ring_read(8'h63, value);
    ring_read(8'h60, value);
    ring_read(8'h1F, value);
    ring_read(8'h7E, value);
    ring_read(8'hFF, value);
    write_set(2, default_set(2, 3));
    for (int c = 0; c < CELLS; c++) begin
      for (int offset = 0; offset < 8'h18; offset++) ring_read(8'(8'h20 * c + offset), value);
    end
    for (int c = 0; c < CELLS; c++) read_status(c);

    // Frames for other nodes, and operations that only pass
    ring_frame(2'b01, 6'd2, 8'h23, 8'h5A);
    ring_frame(2'b10, 6'd5, 8'h62, 8'h11);
    ring_frame(2'b00, 6'd0, 8'h01, 8'h77);
    ring_frame(2'b11, 6'd0, 8'h03, 8'h99);
    ring_frame(2'b11, 6'd9, 8'h04, 8'h98, 0);
    ring_read(8'h23, value);

    // Frames cut short by a gap act on nothing
    ring_byte({2'b01, 6'd0});
    ring_byte(8'h43);
    ring_gap(2);
    ring_byte({2'b01, 6'd0});
    ring_gap(1);
    ring_read(8'h43, value);

    // Write and read of one register in ring order
    ring_write(8'h47, 8'hC3, 0);
    ring_frame(2'b10, 6'd0, 8'h47, 8'h00, 0);
    ring_write(8'h47, 8'h3C, 0);
    ring_frame(2'b10, 6'd0, 8'h47, 8'h00);
    ring_write(8'h18, 8'hFF);
    ring_write(8'h62, 8'h00);
    ring_read(8'h18, value);
    ring_read(8'h62, value);

    // Writes that act on nothing: read-only and unlisted addresses, unused commit bits
    foreach (read_only[i]) ring_write(read_only[i], 8'hA5, 0);
    ring_write(8'h60, 8'hF8);
    for (int c = 0; c < CELLS; c++) begin
      ring_read(8'(8'h70 + 8 * c), value);
      ring_read(8'(8'h75 + 8 * c), value);
    end
    ring_read(8'h61, value);
    ring_read(8'h62, value);
    ring_read(8'h63, value);

    // Searches run while the set is rewritten
    fill_window(3'b001, burst);
    wait_records(0, 1, 2 * STEP_READS);
    moved     = ring_set[0].copy();
    moved.tc0 = 16'h0820;
    moved.fc0 = 16'h0500;
    ring_write(8'h03, moved.tc0[7:0]);
    ring_write(8'h06, moved.fc0[15:8]);
    ring_read(8'h61, value);
    wait_records(0, 3, 3 * STEP_READS);

    // Commit during a step, then commit twice in a row
    commit_cells(3'b001);
    ring_read(8'h61, value);
    wait_records(0, 5, 3 * STEP_READS);
    commit_cells(3'b001);
    commit_cells(3'b001);
    wait_records(0, 7, 3 * STEP_READS);

    // Several cells at once
    write_set(1, default_set(1, 2));
    write_set(2, default_set(2, 2));
    commit_cells(3'b110);
    wait_records(0, 8, 2 * STEP_READS);
    read_status(1);
    read_status(2);
  endtask

  // Each reset alone in the middle of traffic
  task automatic test_resets();
    int         burst = 500;
    int         counts [CELLS];
    cell_config partial;
    configure(3'b111, 1);
    settle_sets();
    fill_window(3'b111, burst);
    wait_total(3, 5 * STEP_READS);
    wait_quiet(1000);
    for (int c = 0; c < CELLS; c++) expect_state(c, 1, "before the resets");

    // Ring reset alone while a burst and its tracking steps run
    scramble_sets();
    fork
      send_burst(burst, 3'b111);
      begin
        clk_wait(1000);
        reset_ring(300.0);
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_read(8'h62, value_sink);
      end
    join
    burst++;
    wait_quiet(STEP_READS + 1000);
    for (int c = 0; c < CELLS; c++) begin
      expect_state(c, 1, "after the ring reset");
      if (sb.records[c] != 2) error($sformatf("cell %0d: %0d records, expected 2", c, sb.records[c]));
    end
    ring_read(8'h01, value_sink);
    ring_read(8'h61, value_sink);
    read_sets();
    for (int c = 0; c < CELLS; c++) read_status(c);

    // Ring reset between the address and the data of a write
    ring_byte({2'b01, 6'd0});
    ring_byte(8'h03);
    reset_ring(250.0, 0);
    ring_wait(4);
    ring_read(8'h03, value_sink);
    read_sets();

    // Sets again, which restart the search on the full window
    configure(3'b111, 1);
    settle_sets();
    wait_total(9, 5 * STEP_READS);
    wait_quiet(1000);

    // Clk reset alone during a burst and tracking steps, with a beat held through it
    fork
      send_burst(burst, 3'b111);
      begin
        clk_wait(1200);
        reset_clk(300.0);
      end
    join
    stream_abort = 0;
    burst++;
    settle_sets();
    for (int c = 0; c < CELLS; c++) begin
      expect_state(c, 0, "after the clk reset");
      read_status(c);
    end
    for (int c = 0; c < CELLS; c++) counts[c] = sb.records[c];
    fill_window(3'b111, burst);
    wait_total(sb.total_records + 3, 5 * STEP_READS);
    wait_quiet(1000);
    for (int c = 0; c < CELLS; c++) begin
      if (sb.records[c] != counts[c] + 1) error($sformatf("cell %0d did not search again after the clk reset", c));
    end

    // Half a set rewritten when clk resets: that cell stays off until committed
    partial     = ring_set[2].copy();
    partial.tc0 = 16'h0140;
    ring_write(8'h43, partial.tc0[7:0]);
    reset_clk(300.0);
    stream_abort = 0;
    settle_sets();
    if (sb.applied[2].enable) error("cell with an uncommitted set came back");
    read_status(2);
    fill_window(3'b111, burst);
    wait_quiet(3 * STEP_READS);
    if (sb.records[2] != 4) error("cell with an uncommitted set ran a step");

    // Clock state over the ring while clk is held in reset
    ring_read(8'h63, value_sink);
    fork
      reset_clk(3000.0);
      begin
        ring_wait(20);
        ring_read(8'h63, value_sink);
      end
    join
    stream_abort = 0;
    settle_sets();
    ring_wait(20);
    ring_read(8'h63, value_sink);

    // Enabled at run time
    commit_cells(3'b100);
    settle_sets();
    fill_window(3'b111, burst);
    wait_records(2, 5, 3 * STEP_READS);
    wait_quiet(2000);
    read_status(2);
  endtask

  // Resets at their minimum length, and swept over a transfer
  task automatic test_min_reset();
    int         burst = 4000;
    cell_config old_set;
    cell_config new_set;
    bit [7:0]   tc_low;
    bit [7:0]   tc_high;
    bit [7:0]   fc_low;
    bit [7:0]   fc_high;
    bit [15:0]  tc_seen;
    bit [15:0]  fc_seen;
    string      outcomes;
    old_set  = new();
    outcomes = "";

    // Ring reset at each clk cycle of a transfer of cell 0
    for (int k = 0; k < 40; k++) begin
      new_set     = new();
      new_set.tc0 = 16'(16'h1100 + 16'h0111 * k);
      new_set.fc0 = 16'(16'hA0A0 - 16'h0101 * k);
      ring_write(8'h03, new_set.tc0[7:0], 0);
      ring_write(8'h04, new_set.tc0[15:8], 0);
      ring_write(8'h05, new_set.fc0[7:0], 0);
      ring_write(8'h06, new_set.fc0[15:8], 0);
      ring_write(8'h60, 8'h01, 0);
      #(clk_period * k);
      sb.drop_pending(0);
      reset_ring(250.0, 0);
      ring_wait(40);
      status_check = 0;
      ring_read(8'h71, tc_low);
      ring_read(8'h72, tc_high);
      ring_read(8'h73, fc_low);
      ring_read(8'h74, fc_high);
      status_check = 1;
      tc_seen = {tc_high, tc_low};
      fc_seen = {fc_high, fc_low};
      outcomes = {outcomes, (tc_seen == new_set.tc0 && fc_seen == new_set.fc0) ? "n" : "o"};
      if (tc_seen == new_set.tc0 && fc_seen == new_set.fc0) begin
        old_set = new_set;
      end else if (tc_seen != old_set.tc0 || fc_seen != old_set.fc0) begin
        error($sformatf("ring reset %0d cycles into a transfer left TC %04h FC %04h", k, tc_seen, fc_seen));
      end
      sb.force_applied(cycle, 0, old_set);
    end
    $display("ring reset 0 to 39 clk cycles into a commit, old (o) or new (n) set: %s", outcomes);
    read_status(0);

    // Clk reset at each clk cycle of a transfer of cell 1
    for (int k = 0; k < 48; k++) begin
      new_set     = new();
      new_set.tc0 = 16'(16'h2200 + 16'h0123 * k);
      new_set.fc0 = 16'(16'h5500 + 16'h0321 * k);
      ring_write(8'h23, new_set.tc0[7:0], 0);
      ring_write(8'h24, new_set.tc0[15:8], 0);
      ring_write(8'h25, new_set.fc0[7:0], 0);
      ring_write(8'h26, new_set.fc0[15:8], 0);
      commit_cells(3'b010);
      clk_wait(k);
      reset_clk(250.0);
      stream_abort = 0;
      settle_sets();
      ring_wait(10);
      read_status(0);
      read_status(1);
    end

    // Both together at the minimum, then a full search
    reset_both(250.0);
    ring_wait(4);
    configure(3'b100, 1);
    settle_sets();
    fill_window(3'b100, burst);
    wait_records(2, 1, 2 * STEP_READS);
    wait_quiet(1000);
    read_status(2);

    // Each alone at the minimum with traffic after it
    fork
      send_burst(burst, 3'b100);
      begin
        clk_wait(300);
        reset_clk(250.0);
      end
    join
    stream_abort = 0;
    burst++;
    settle_sets();
    reset_ring(250.0);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_read(8'h62, value_sink);
    ring_wait(40);
    read_status(2);
  endtask

  // Steps back to back for the throughput figure and the activity
  task automatic test_workload();
    int     burst = 1500;
    longint times [$];
    real    mean;
    int     first;
    configure(3'b111, 4);
    settle_sets();
    fill_window(3'b111, burst);
    first = sb.record_time.size();
    wait_total(12, 14 * STEP_READS);
    for (int i = first; i < sb.record_time.size(); i++) times.push_back(sb.record_time[i]);
    mean = real'(times[11] - times[0]) / 11.0;
    $display("FIGURE step_cycles %0d", int'(mean));
    $display("FIGURE passes %0d", PASSES);
    if (mean < real'(PASS_CYCLES * PASSES) || mean > real'(PASS_CYCLES * PASSES + 24))
      error($sformatf("mean step interval %0.2f cycles outside %0d to %0d", mean, PASS_CYCLES * PASSES, PASS_CYCLES * PASSES + 24));
    wait_quiet(STEP_READS + 500);
  endtask

  // Long tracking: votes, constant frequency, peak in symbol 2, NREF and a clk reset
  task automatic test_tracking();
    int        burst = 100;
    bit [15:0] fc_held;
    int        earlier;
    int        timing_steps;
    record_t   previous;
    configure(3'b010, 2);
    settle_sets();
    signal[1].amplitude  = 5000;
    signal[1].peak_value = 12000;
    for (int k = 0; k < WINDOW + 1; k++) begin
      signal[1].peak_element = (k == 3) ? 120 : -1;
      send_burst(burst, 3'b010);
      burst++;
      burst_gap();

      // Eight complete blocks are not yet a full window
      if (k == WINDOW - 1) begin
        clk_wait(STEP_READS + 500);
        if (sb.total_records != 0) error("search started before the eighth block entered the window");
      end
    end
    wait_records(1, 2, 3 * STEP_READS);
    wait_quiet(1000);
    expect_state(1, 1, "after the search");

    // One step a burst
    previous     = sb.last[1];
    fc_held      = previous.fc;
    timing_steps = 0;
    for (int k = 0; k < 20; k++) begin
      earlier = sb.records[1];
      send_burst(burst, 3'b010);
      burst++;
      wait_quiet(STEP_READS + 800);
      if (sb.records[1] != earlier + 1) error($sformatf("%0d tracking records for one burst", sb.records[1] - earlier));
      if (sb.last[1].fc != fc_held) error("frequency centre moved with the offset a quarter spacing off");
      if (sb.last[1].tc != previous.tc) begin
        timing_steps++;
        if (sb.last[1].vote != 5'd16 || (previous.vote != 5'd30 && previous.vote != 5'd1))
          error("timing advance stepped before 15 net votes");
      end
      previous = sb.last[1];
    end
    if (timing_steps == 0) error("timing advance never stepped in 20 bursts");
    read_status(1);

    // Clk reset: burst numbers continue from the stream
    reset_clk(400.0);
    stream_abort = 0;
    settle_sets();
    burst += 37;
    fill_window(3'b010, burst);
    wait_records(1, 24, 3 * STEP_READS);
    wait_quiet(1000);
    send_burst(burst, 3'b010);
    wait_quiet(STEP_READS + 800);
    expect_state(1, 1, "after the clk reset");
  endtask

  // Fresh level-0 searches, each placed so that a chosen candidate wins
  function automatic int grid_step(int column);
    return 2 * column - 3;
  endfunction

  task automatic test_winners();
    int         burst = 2600;
    int         rounds = HYPOTHESES;
    cell_config cfg [CELLS];
    bit [15:0]  truth_t [CELLS];
    bit [15:0]  truth_f [CELLS];
    int         base_amplitude [CELLS];
    int         lane;
    int         target;
    int         won_lanes [LANES][HYPOTHESES];
    int         clear_wins [LANES][HYPOTHESES];
    int         cell_wins [CELLS][HYPOTHESES];
    int         wins_before [CANDIDATES][HYPOTHESES];

    foreach (clear_wins[l, h]) clear_wins[l][h] = 0;
    foreach (cell_wins[c, h]) cell_wins[c][h] = 0;

    for (int round = 0; round < rounds; round++) begin

      // New identity, ramp and signal for every cell
      for (int c = 0; c < CELLS; c++) begin
        cfg[c]        = default_set(c, 1);
        cfg[c].nid    = 10'($urandom_range(1007));
        cfg[c].thresh = 16'd0;
        cfg[c].da     = 16'($urandom());
        cfg[c].dr     = 16'($urandom_range(64)) - 16'd32;
        cfg[c].sa     = 16'($urandom());
        cfg[c].sr     = 16'($urandom_range(64)) - 16'd32;
        cfg[c].nref   = 12'($urandom());

        // Odd rounds use DMRS offset 0, so a timing half spacing of a quarter turn gives exact ties
        if (round % 2 == 1) cfg[c].nid[1:0] = 2'd0;
        truth_t[c]               = 16'($urandom());
        truth_f[c]               = 16'($urandom());
        base_amplitude[c]        = $urandom_range(600, 15000);
        signal[c].noise          = $urandom_range(2, 30);
        signal[c].timing         = truth_t[c];
        signal[c].frequency      = truth_f[c];
        signal[c].hypothesis     = (5 * round + 3 * c + 7) % HYPOTHESES;
        signal[c].phase_start    = 16'($urandom());
        signal[c].peak_element   = -1;
        write_set(c, cfg[c]);
      end
      commit_cells(3'b111);
      settle_sets();

      // Eight bursts of varied amplitude, then one beat of the next burst
      for (int k = 0; k < WINDOW; k++) begin
        for (int c = 0; c < CELLS; c++) begin
          signal[c].amplitude = base_amplitude[c] * $urandom_range(60, 140) / 100;
        end
        send_burst(burst, 3'b111);
        burst++;
        burst_gap();
      end

      for (int trial = 0; trial < 4; trial++) begin

        // Centres and spacings that put the truth next to the target candidate
        for (int c = 0; c < CELLS; c++) begin
          lane   = (c + round) % LANES;
          cfg[c].th0 = 16'($urandom_range(170, 420));
          cfg[c].fh0 = 16'($urandom_range(6000, 12000));

          // Without ties each cell wins in the lane of its own number, so that
          // over the rounds every lane wins once under every hypothesis
          target = c + LANES * ((round + c) % 5);

          // Rows tie exactly, so the lowest candidate of the winning row wins
          if (trial == 2 && round % 2 == 1) begin
            cfg[c].th0 = 16'd8192;
            target     = 4 * ((lane + 1) % LANES);
          end

          // Columns tie exactly at any offset, so the winner lies in the first
          // row, and the other lanes hold equal candidates above it
          if (trial == 1 || trial == 3) begin
            cfg[c].fh0 = 16'd32768;
            target     = ((trial == 1) == ((c + round) % 2 == 0)) ? 1 : 2;
          end
          if (trial == 2 && round % 2 == 0) begin
            cfg[c].fh0 = 16'd32768;
            target     = 3 * ((c + round) % 2);
          end
          cfg[c].tc0 = 16'(int'(truth_t[c]) - grid_step(target % 4) * int'(cfg[c].th0) + $urandom_range(80) - 40);
          cfg[c].fc0 = 16'(int'(truth_f[c]) - grid_step(target / 4) * int'(cfg[c].fh0) + $urandom_range(3000) - 1500);
          write_set(c, cfg[c]);
        end
        commit_cells(3'b111);
        settle_sets();
        if (trial == 0) begin
          fft_beat(fft_user(0, 1, burst), $urandom(), 1'b1);
          burst++;
        end
        wins_before = sb.wins;
        wait_total(sb.total_records + CELLS, (CELLS + 1) * STEP_READS);
        wait_quiet(200);

        // Tally the winners
        for (int c = 0; c < CELLS; c++) cell_wins[c][sb.last[c].hypothesis]++;
        if (trial == 0) begin
          for (int n = 0; n < CANDIDATES; n++) begin
            for (int h = 0; h < HYPOTHESES; h++) clear_wins[n % LANES][h] += sb.wins[n][h] - wins_before[n][h];
          end
        end
      end
    end

    // A lane's hypothesis that never wins a step without ties leaves its
    // pass total unchecked, and a cell that never wins under a hypothesis
    // leaves that start state unchecked
    for (int h = 0; h < HYPOTHESES; h++) begin
      for (int l = 0; l < LANES; l++) begin
        if (clear_wins[l][h] == 0) error($sformatf("lane %0d never won under hypothesis %0d without a tie", l, h));
      end
      for (int c = 0; c < CELLS; c++) begin
        if (cell_wins[c][h] == 0) error($sformatf("cell %0d never won under hypothesis %0d", c, h));
      end
    end

    // Coverage of the winners
    foreach (won_lanes[l, h]) won_lanes[l][h] = 0;
    for (int n = 0; n < CANDIDATES; n++) begin
      for (int h = 0; h < HYPOTHESES; h++) won_lanes[n % LANES][h] += sb.wins[n][h];
    end
    for (int l = 0; l < LANES; l++) begin
      string line = "";
      for (int h = 0; h < HYPOTHESES; h++) line = {line, $sformatf(" %2d", won_lanes[l][h])};
      $display("wins of lane %0d by hypothesis:%s", l, line);
    end
    begin
      string line = "";
      for (int n = 0; n < CANDIDATES; n++) begin
        int total = 0;
        for (int h = 0; h < HYPOTHESES; h++) total += sb.wins[n][h];
        line = {line, $sformatf(" %0d", total)};
      end
      $display("wins by candidate:%s", line);
    end
  endtask

  // Short traffic for the four-state run
  task automatic test_xcheck();
    int burst = 10;
    configure(3'b001, 1);
    settle_sets();
    fill_window(3'b001, burst);
    wait_records(0, 1, 2 * STEP_READS);
    wait_quiet(1000);
    read_status(0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #0.01;
    void'($urandom(seed));
    case (test_name)
      "tracking": cycle_limit = 700000;
      "resets":   cycle_limit = 700000;
      "winners":  cycle_limit = 1000000;
      default:    cycle_limit = 400000;
    endcase
    // Reset twice: a synchronized reset that starts low from a random state has no
    // falling edge for the asynchronous resets behind it until the second one
    reset_both(test_name == "min_reset" ? 250.0 : 300.0);
    ring_wait(6);
    reset_both(test_name == "min_reset" ? 250.0 : 300.0);
    ring_wait(4);
    case (test_name)
      "search":    test_search();
      "overrun":   test_overrun();
      "identity":  test_identity();
      "stalls":    test_stalls();
      "ring":      test_ring();
      "resets":    test_resets();
      "min_reset": test_min_reset();
      "workload":  test_workload();
      "tracking":  test_tracking();
      "winners":   test_winners();
      "xcheck":    test_xcheck();
      default:     error($sformatf("unknown test %s", test_name));
    endcase
    clk_wait(100);
    $display("records %0d %0d %0d, overruns %0d %0d %0d, cycles %0d", sb.records[0], sb.records[1], sb.records[2],
             sb.overruns[0], sb.overruns[1], sb.overruns[2], cycle);
    if (bench_errors == 0 && sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", bench_errors + sb.errors);
    end
    $finish;
  end

endmodule
