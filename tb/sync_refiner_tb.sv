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
  // Weak tracking steps
  // ==========================================================================

  localparam int STEP_CYCLES = PASS_CYCLES * PASSES;

  cell_config weak_cfg    [CELLS];
  int         weak_window [CELLS][WINDOW];
  int         tail_first  = 0;
  int         cases_run   = 0;
  int         cases_hit   = 0;

  // Decided step as one letter: S or s locked in tracking or search, H held,
  // L loss of lock, w search below THRESH, O overrun
  function automatic byte step_kind(decision_t d);
    if (d.record.overrun) return "O";
    if (d.record.lock)    return d.tracking ? "S" : "s";
    if (!d.tracking)      return "w";
    return d.weak_flag ? "L" : "H";
  endfunction

  function automatic string step_kinds(int c, int first);
    string kinds = "";
    for (int i = first; i < sb.history.size(); i++) begin
      if (sb.history[i].record.cell_number == c) kinds = $sformatf("%s%c", kinds, step_kind(sb.history[i]));
    end
    return kinds;
  endfunction

  // First record of cell c from entry first on whose kind is one of kinds, or -1
  function automatic int find_step(int c, int first, string kinds);
    for (int i = first; i < sb.history.size(); i++) begin
      if (sb.history[i].record.cell_number != c) continue;
      for (int k = 0; k < kinds.len(); k++) begin
        if (step_kind(sb.history[i]) == kinds[k]) return i;
      end
    end
    return -1;
  endfunction

  function automatic int previous_step(int c, int index);
    for (int i = index - 1; i >= 0; i--) begin
      if (sb.history[i].record.cell_number == c && !sb.history[i].record.overrun) return i;
    end
    return -1;
  endfunction

  function automatic bit has_kinds(string kinds, string pattern);
    for (int i = 0; i + pattern.len() <= kinds.len(); i++) begin
      if (kinds.substr(i, i + pattern.len() - 1) == pattern) return 1;
    end
    return 0;
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic void weak_case(string name, bit hit, string detail);
    cases_run++;
    if (hit) cases_hit++;
    $display("case %s %s %s", padded(name, 30), hit ? "hit " : "MISS", detail);
    if (!hit) error($sformatf("case %s missed", name));
  endfunction

  // Block amplitude that brings the window to target once the oldest block
  // leaves; a slot without a block counts as 0
  function automatic void aim_window(int c, int target);
    int total;
    total = 0;
    for (int p = 1; p < WINDOW; p++) total += weak_window[c][p];
    signal[c].amplitude = target - total;
    if (signal[c].amplitude > 1400 || signal[c].amplitude < -1400)
      error($sformatf("cell %0d: block amplitude %0d would raise the block exponent", c, signal[c].amplitude));
  endfunction

  function automatic void clear_window(int c);
    for (int p = 0; p < WINDOW; p++) weak_window[c][p] = 0;
  endfunction

  // One burst with blocks of the cells in blocks, then the given number of
  // decided records of each cell from the steps that its start sets off
  task automatic weak_burst(ref int burst, input bit [2:0] blocks, input int waits [CELLS]);
    int     target [CELLS];
    int     total;
    longint stop;
    bit     done;
    total = 0;
    for (int c = 0; c < CELLS; c++) begin
      target[c] = sb.records[c] - sb.overruns[c] + waits[c];
      total += waits[c];
      for (int p = 0; p + 1 < WINDOW; p++) weak_window[c][p] = weak_window[c][p + 1];
      weak_window[c][WINDOW - 1] = blocks[c] ? signal[c].amplitude : 0;
    end
    send_burst(burst, blocks);
    burst++;
    if (total == 0) begin
      burst_gap();
      return;
    end
    stop = cycle + (total + 1) * (STEP_READS + 200);
    do begin
      @(negedge clk);
      done = 1;
      for (int c = 0; c < CELLS; c++) begin
        if (sb.records[c] - sb.overruns[c] < target[c]) done = 0;
      end
    end while (!done && cycle < stop);
    if (!done) error($sformatf("decided records %0d %0d %0d, expected %0d %0d %0d", sb.records[0] - sb.overruns[0],
                               sb.records[1] - sb.overruns[1], sb.records[2] - sb.overruns[2],
                               target[0], target[1], target[2]));
  endtask

  // --------------------------------------------------------------------------
  // Holds at the ends of the vote counter
  // --------------------------------------------------------------------------

  // The main path lies on the inner candidate of the first tracking grid on
  // the side of the vote, and the spur on the outer candidate beyond it in
  // timing and in frequency
  function automatic void hold_signal(int c);
    int side;
    side = (c == 0) ? 1 : -1;
    signal[c].timing          = 16'(int'(weak_cfg[c].tc0) + side * 384);
    signal[c].frequency       = 16'(int'(weak_cfg[c].fc0) + side * 12288);
    signal[c].spur_timing     = 16'(int'(weak_cfg[c].tc0) + side * 640);
    signal[c].spur_frequency  = 16'(int'(weak_cfg[c].fc0) + side * 20480);
    signal[c].hypothesis      = 2 + c;
    signal[c].spur_hypothesis = 6 - c;
    signal[c].noise           = 6;
    signal[c].phase_start     = 16'(9000 * (c + 1));
  endfunction

  // Block k of the hold plan. The large block leaves the window at the weak
  // step, which the spur of the last eight blocks then wins below THRESH.
  // Cell 1 needs one vote more to reach 1, so its plan runs a burst later.
  function automatic void hold_block(int c, int k);
    int large_block;
    large_block = (c == 0) ? 7 : 8;
    signal[c].peak_element   = -1;
    signal[c].spur_amplitude = (k > large_block && k <= large_block + 8) ? 40 : 0;
    if (k <= 0)                     signal[c].amplitude = 200;
    else if (k < large_block)       signal[c].amplitude = 100;
    else if (k == large_block)      signal[c].amplitude = 400;
    else if (k < large_block + 8)   signal[c].amplitude = 30;
    else if (k == large_block + 8)  signal[c].amplitude = 0;
    else                            signal[c].amplitude = 400;
  endfunction

  // One large element sets the block exponent to 4, so the older blocks of
  // the window count for a sixteenth
  function automatic void faded_block(int c, int amplitude);
    signal[c].amplitude      = amplitude;
    signal[c].spur_amplitude = 0;
    signal[c].peak_element   = 100;
    signal[c].peak_value     = 30000;
  endfunction

  // Cells 0 and 1 vote to 30 and to 1, hold on the spur and lock again.
  // Cell 2, at THRESH 0, tracks blocks of zeros.
  task automatic weak_hold_votes(ref int burst, input bit zero_cell);
    int    waits [CELLS];
    int    first;
    int    held;
    int    previous;
    int    after;
    int    column_t;
    int    column_f;
    bit    kept;
    bit    outer;
    string kinds;
    for (int c = 0; c < 2; c++) begin
      weak_cfg[c]        = default_set(c, 1);
      weak_cfg[c].thresh = 16'd512;
      hold_signal(c);
      write_set(c, weak_cfg[c]);
    end
    if (zero_cell) begin
      weak_cfg[2]            = default_set(2, 1);
      weak_cfg[2].thresh     = 16'd0;
      signal[2].amplitude    = 0;
      signal[2].noise        = 0;
      signal[2].peak_element = -1;
      write_set(2, weak_cfg[2]);
    end
    commit_cells({zero_cell, 2'b11});
    settle_sets();
    first = sb.history.size();

    // Eight bursts fill the window, and the ninth starts the search
    for (int k = -7; k <= 18; k++) begin
      for (int c = 0; c < 2; c++) hold_block(c, k);
      if (k >= 17) faded_block(0, 0);
      if (k >= 18) faded_block(1, 0);
      waits[0] = (k >= 1);
      waits[1] = (k >= 1);
      waits[2] = zero_cell && k >= 1 && k <= 4;
      if (k == 18) tail_first = sb.history.size();
      weak_burst(burst, {zero_cell && k <= 3, 2'b11}, waits);
    end

    // Held record against the one before it, and a locked step after it
    for (int c = 0; c < 2; c++) begin
      kinds    = step_kinds(c, first);
      held     = find_step(c, first, "HL");
      previous = (held >= 0) ? previous_step(c, held) : -1;
      after    = (held >= 0) ? find_step(c, held + 1, "SsHLw") : -1;
      if (previous < 0 || after < 0) begin
        weak_case($sformatf("hold at vote %0d (EC-1)", c == 0 ? 30 : 1), 0, {"steps ", kinds});
        continue;
      end
      column_t = sb.history[held].winner % 4;
      column_f = sb.history[held].winner / 4;
      kept     = sb.history[held].record.tc == sb.history[previous].record.tc
                 && sb.history[held].record.fc == sb.history[previous].record.fc
                 && sb.history[held].record.vote == sb.history[previous].record.vote;
      outer    = (column_t == (c == 0 ? 3 : 0)) && (column_f == 0 || column_f == 3);
      weak_case($sformatf("hold at vote %0d (EC-1)", c == 0 ? 30 : 1),
                step_kind(sb.history[held]) == "H" && sb.history[held].vote == (c == 0 ? 5'd30 : 5'd1)
                && outer && kept && step_kind(sb.history[after]) == "S",
                $sformatf("cell %0d steps %s, winner %0d, tc %04h fc %04h vote %0d kept, then %04h %04h %0d",
                          c, kinds, sb.history[held].winner, sb.history[held].record.tc,
                          sb.history[held].record.fc, sb.history[held].record.vote, sb.history[after].record.tc,
                          sb.history[after].record.fc, sb.history[after].record.vote));
    end

    // Every step of cell 2 at metric 0 is locked
    if (zero_cell) begin
      int zeros = 0;
      bit all_locked = 1;
      for (int i = first; i < sb.history.size(); i++) begin
        if (sb.history[i].record.cell_number != 2) continue;
        if (!sb.history[i].record.lock) all_locked = 0;
        if (sb.history[i].tracking && sb.history[i].record.metric == 0) zeros++;
      end
      weak_case("THRESH 0", all_locked && zeros >= 2,
                $sformatf("cell 2 steps %s, %0d tracking steps at metric 0", step_kinds(2, first), zeros));
    end
  endtask

  // Cell 0 holds, waits, loses lock and locks again in a search (EC-3); cell 1
  // holds and loses lock
  task automatic weak_hold_tail(ref int burst, input int idle);
    int held;
    int lost;
    int locked;
    clk_wait(idle);
    faded_block(0, 20000);
    faded_block(1, 0);
    weak_burst(burst, 3'b011, '{1, 1, 0});
    weak_burst(burst, 3'b011, '{1, 1, 0});

    held   = find_step(0, tail_first, "H");
    lost   = (held >= 0) ? find_step(0, held + 1, "SsHLw") : -1;
    locked = (lost >= 0) ? find_step(0, lost + 1, "SsHLw") : -1;
    weak_case("hold, idle, loss (EC-3)",
              held >= 0 && lost >= 0 && locked >= 0 && step_kind(sb.history[lost]) == "L"
              && step_kind(sb.history[locked]) == "s" && sb.history[lost].cycle - sb.history[held].cycle > idle,
              $sformatf("cell 0 steps %s, %0d cycles from hold to loss", step_kinds(0, tail_first),
                        (held >= 0 && lost >= 0) ? sb.history[lost].cycle - sb.history[held].cycle : 0));
  endtask

  // --------------------------------------------------------------------------
  // Weak steps of three cells in turn
  // --------------------------------------------------------------------------

  // Without frequency search every frequency column is the same, so one block
  // decides the timing winner and blocks of opposite sign cancel exactly
  function automatic void plain_cell(int c, bit new_identity);
    weak_cfg[c]        = default_set(c, 1);
    weak_cfg[c].fh0    = 16'd0;
    weak_cfg[c].fc0    = 16'd0;
    weak_cfg[c].thresh = 16'd600;
    if (new_identity) weak_cfg[c].nid = weak_cfg[c].nid ^ 10'd1;
    signal[c].timing         = 16'(weak_cfg[c].tc0 + 384);
    signal[c].frequency      = '0;
    signal[c].hypothesis     = (c + 5) % HYPOTHESES;
    signal[c].spur_amplitude = 0;
    signal[c].peak_element   = -1;
    signal[c].noise          = 6;
    signal[c].phase_start    = 16'(7000 * (c + 1));
    clear_window(c);
  endfunction

  // Burst whose blocks aim the windows of the steps that the next burst
  // starts; targets are by place in the round robin. At THRESH 600 a window
  // total of 250 gives a weak tracking step and 800 a locked one. A search
  // at level 0 sees about two thirds of the total, so it is aimed at 1200.
  // A block of up to 1400 keeps the block exponent at 0.
  task automatic aimed_burst(ref int burst, input int order [CELLS], input int targets [CELLS],
                             input int waits [CELLS], input bit [2:0] blocks = 3'b111);
    int by_cell [CELLS];
    for (int r = 0; r < CELLS; r++) begin
      if (blocks[order[r]]) aim_window(order[r], targets[r]);
      by_cell[order[r]] = waits[r];
    end
    weak_burst(burst, blocks, by_cell);
  endtask

  // Weak decisions followed back to back by the step of another cell, which
  // was therefore prepared at the decision
  function automatic void prepared_report(int first);
    int     count [CELLS];
    int     other_flag;
    int     searching;
    int     c;
    int     q;
    longint gap;
    foreach (count[k]) count[k] = 0;
    other_flag = 0;
    searching  = 0;
    for (int i = first; i + 1 < sb.history.size(); i++) begin
      c   = sb.history[i].record.cell_number;
      q   = sb.history[i + 1].record.cell_number;
      gap = sb.history[i + 1].cycle - sb.history[i].cycle;
      if (step_kind(sb.history[i]) != "H" && step_kind(sb.history[i]) != "L") continue;
      if (q == c || sb.history[i + 1].record.overrun) continue;
      if (gap < STEP_CYCLES || gap > STEP_CYCLES + 24) continue;
      count[c]++;
      if (sb.history[i + 1].weak_flag != sb.history[i].weak_flag) other_flag++;
      if (!sb.history[i + 1].tracking) searching++;
      $display("  cell %0d %c with cell %0d prepared, %0s, flag %0d", c, step_kind(sb.history[i]), q,
               sb.history[i + 1].tracking ? "tracking" : "searching", sb.history[i + 1].weak_flag);
    end
    weak_case("interleaved weak steps (EC-6)",
              count[0] > 0 && count[1] > 0 && count[2] > 0 && other_flag > 0 && searching > 0,
              $sformatf("cells 0 1 2 with a prepared cell %0d %0d %0d times, %0d with the other flag, %0d searching",
                        count[0], count[1], count[2], other_flag, searching));
  endfunction

  // Three cells take turns. The cells are named A, B and C in the order of
  // their first search, and each line aims the windows of the steps that
  // the next line's burst starts, given in the comment. The search of B
  // after its loss of lock is awaited too, so that it follows the weak step
  // before it back to back.
  task automatic weak_interleave(ref int burst);
    int    order [CELLS];
    int    first;
    int    reset_mark;
    int    held;
    string kinds [CELLS];
    for (int c = 0; c < CELLS; c++) begin
      plain_cell(c, 1);
      write_set(c, weak_cfg[c]);
    end
    commit_cells(3'b111);
    clk_wait(APPLY_LIMIT + 100);
    sb.settle(cycle);

    // New identities empty the window, and eight bursts fill it
    for (int k = 0; k < WINDOW; k++) begin
      for (int c = 0; c < CELLS; c++) signal[c].amplitude = 150;
      weak_burst(burst, 3'b111, '{0, 0, 0});
    end
    // A lone beat starts the ninth burst and the searches, whose order names
    // the cells before their blocks follow in the same burst
    first = sb.history.size();
    fft_beat(fft_user(0, 1, burst), $urandom(), 1'b1);
    wait_total(sb.total_records + CELLS, (CELLS + 1) * STEP_READS);
    for (int r = 0; r < CELLS; r++) order[r] = sb.history[first + r].record.cell_number;
    aimed_burst(burst, order, '{ 250,  800,  250}, '{0, 0, 0});
    aimed_burst(burst, order, '{ 800,  250,  800}, '{1, 1, 1});   // H S H
    aimed_burst(burst, order, '{ 250,  250,  250}, '{1, 1, 1});   // S H S
    aimed_burst(burst, order, '{ 250,  250,  250}, '{1, 2, 1});   // H L H w
    aimed_burst(burst, order, '{1200, 1200, 1200}, '{1, 2, 1});   // L w L w
    aimed_burst(burst, order, '{ 250,  250,  800}, '{1, 1, 1});   // searches
    aimed_burst(burst, order, '{ 250,  250,  250}, '{1, 1, 1}, 3'(1 << order[0]));   // H H S
    for (int r = 0; r < CELLS; r++) kinds[r] = step_kinds(order[r], first);
    weak_case("weak, strong, weak", kinds[0].substr(0, 3) == "sHSH",
              $sformatf("cell %0d steps %s", order[0], kinds[0]));
    weak_case("strong, weak, weak", kinds[1].substr(0, 3) == "sSHL" && kinds[2].substr(0, 4) == "sHSHL",
              $sformatf("cell %0d steps %s, cell %0d steps %s", order[1], kinds[1], order[2], kinds[2]));
    weak_case("search step below THRESH", find_step(order[1], first, "w") >= 0,
              $sformatf("cell %0d steps %s", order[1], kinds[1]));
    prepared_report(first);

    // Status of held cells: lock 0 and tracking 1
    clk_wait(500);
    for (int c = 0; c < CELLS; c++) read_status(c);

    // Ring reset alone. Only A has a block in the last burst, so the next
    // burst starts its step alone, and the one after abandons it.
    reset_mark = sb.history.size();
    reset_ring(250.0);
    ring_wait(10);
    aimed_burst(burst, order, '{ 250,  250,  250}, '{0, 0, 0});   // A, abandoned
    aimed_burst(burst, order, '{ 250,  250,  250}, '{1, 1, 1});   // L L H
    weak_case("weak, overrun, weak", has_kinds(step_kinds(order[0], first), "HOL"),
              $sformatf("cell %0d steps %s", order[0], step_kinds(order[0], first)));
    held = find_step(order[1], reset_mark, "HL");
    weak_case("ring reset with the flag set", held >= 0 && step_kind(sb.history[held]) == "L",
              $sformatf("cell %0d steps %s after the ring reset", order[1], step_kinds(order[1], reset_mark)));
  endtask

  // --------------------------------------------------------------------------
  // Hold, idle cycles, loss of lock
  // --------------------------------------------------------------------------

  // Cell c searches and holds. With a set applied while it holds, it searches
  // and holds once more. Then it waits idle cycles without a step of any
  // cell, loses lock and locks again in a search.
  task automatic weak_idle_case(ref int burst, input int c, input int idle, input bit with_set);
    int       first;
    int       set_mark;
    int       held;
    int       lost;
    int       locked;
    bit       flagged;
    int       waits [CELLS];
    bit [2:0] blocks;
    blocks = 3'(1 << c);
    foreach (waits[k]) waits[k] = 0;
    clear_window(c);
    for (int k = 0; k < WINDOW; k++) begin
      signal[c].amplitude = 150;
      weak_burst(burst, blocks, waits);
    end
    first    = sb.history.size();
    waits[c] = 1;
    aim_window(c, 250);
    weak_burst(burst, blocks, waits);
    aim_window(c, with_set ? 1200 : 250);
    weak_burst(burst, blocks, waits);
    if (with_set) begin
      flagged  = sb.state[c].weak_flag;
      set_mark = sb.history.size();
      write_set(c, weak_cfg[c]);
      commit_cells(blocks);
      settle_sets();
      aim_window(c, 250);
      weak_burst(burst, blocks, waits);
      aim_window(c, 250);
      weak_burst(burst, blocks, waits);
      held = find_step(c, set_mark, "HL");
      weak_case("set applied with the flag set", flagged && held >= 0 && step_kind(sb.history[held]) == "H",
                $sformatf("cell %0d steps %s after the set", c, step_kinds(c, set_mark)));
    end
    clk_wait(idle);
    aim_window(c, 1200);
    weak_burst(burst, blocks, waits);
    aim_window(c, 250);
    weak_burst(burst, blocks, waits);

    held   = find_step(c, with_set ? set_mark : first, "H");
    lost   = (held >= 0) ? find_step(c, held + 1, "SsHLw") : -1;
    locked = (lost >= 0) ? find_step(c, lost + 1, "SsHLw") : -1;
    weak_case("hold, idle, loss (EC-3)", step_kinds(c, first).substr(0, 1) == "sH" && lost >= 0 && locked >= 0
              && step_kind(sb.history[lost]) == "L" && step_kind(sb.history[locked]) == "s"
              && sb.history[lost].cycle - sb.history[held].cycle > idle,
              $sformatf("cell %0d steps %s, %0d cycles from hold to loss", c, step_kinds(c, first),
                        (held >= 0 && lost >= 0) ? sb.history[lost].cycle - sb.history[held].cycle : 0));
  endtask

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  function automatic void weak_summary();
    int    count [string];
    string kinds;
    string names [] = '{"hold", "loss after a hold", "locked step after a hold", "overrun between weak steps",
                        "search step below THRESH", "tracking step at metric 0"};
    foreach (names[k]) count[names[k]] = 0;
    for (int c = 0; c < CELLS; c++) begin
      kinds = step_kinds(c, 0);
      for (int i = 0; i < kinds.len(); i++) begin
        if (kinds[i] == "H") count["hold"]++;
        if (kinds[i] == "L") count["loss after a hold"]++;
        if (kinds[i] == "w") count["search step below THRESH"]++;
        if (i > 0 && kinds[i - 1] == "H" && kinds[i] == "S") count["locked step after a hold"]++;
        if (i > 1 && kinds.substr(i - 2, i) == "HOL") count["overrun between weak steps"]++;
      end
    end
    foreach (sb.history[i]) begin
      if (sb.history[i].tracking && sb.history[i].record.lock && sb.history[i].record.metric == 0
          && !sb.history[i].record.overrun)
        count["tracking step at metric 0"]++;
    end
    foreach (names[k]) begin
      $display("cover %s %0d", padded(names[k], 28), count[names[k]]);
      if (count[names[k]] == 0) error($sformatf("no %s", names[k]));
    end
    $display("cases hit %0d of %0d", cases_hit, cases_run);
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic test_weak();
    int    burst = 300;
    int    reset_mark;
    int    held;
    string flags;
    weak_hold_votes(burst, 1);
    weak_hold_tail(burst, 20000);
    weak_interleave(burst);

    // clk reset alone while a cell holds, then the idle case with an odd count
    flags      = $sformatf("%0d %0d %0d", sb.state[0].weak_flag, sb.state[1].weak_flag, sb.state[2].weak_flag);
    reset_mark = sb.history.size();
    reset_clk(300.0);
    stream_abort = 0;
    settle_sets();
    plain_cell(2, 0);
    write_set(2, weak_cfg[2]);
    commit_cells(3'b100);
    settle_sets();
    weak_idle_case(burst, 2, 20001, 1);
    held = find_step(2, reset_mark, "HL");
    weak_case("clk reset with the flag set", flags != "0 0 0" && held >= 0 && step_kind(sb.history[held]) == "H",
              $sformatf("weak flags %s at the reset, cell 2 steps %s after it", flags, step_kinds(2, reset_mark)));
    weak_summary();
  endtask

  // EC-1 alone, for a netlist
  task automatic test_weak_hold();
    int burst = 300;
    weak_hold_votes(burst, 0);
  endtask

  // EC-3 alone, for a netlist
  task automatic test_weak_idle();
    int burst = 300;
    plain_cell(0, 0);
    write_set(0, weak_cfg[0]);
    commit_cells(3'b001);
    settle_sets();
    weak_idle_case(burst, 0, 20001, 0);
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
      "weak":     cycle_limit = 1500000;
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
      "weak":      test_weak();
      "weak_hold": test_weak_hold();
      "weak_idle": test_weak_idle();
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
