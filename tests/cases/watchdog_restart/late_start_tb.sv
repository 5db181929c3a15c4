// ============================================================================
// late_start_tb.sv - steps that start late while a cell searches
// ============================================================================

`timescale 1ns / 1ps

module late_start_tb;

  import sync_refiner_model_pkg::*;
  import sync_refiner_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks, ports and the design
  // ==========================================================================

  real         clk_period  = 8.695;
  real         ring_period = 50.0;
  string       mode        = "cancel";
  int          lead        = 100;
  int          hold        = 62000;
  int          shift       = 0;
  int          burst_edge  = 0;
  bit          burst_sent  = 0;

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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("shift=%d", shift));
    burst_sent = $value$plusargs("burst=%d", burst_edge);
    #0.0005;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    #0.001;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.003;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Cells
  // ==========================================================================
  // Cell 1 searches with seven levels, so its steps run back to back. Cell
  // 0 has one level, converges at its first step and then waits for a
  // fresh burst, so it has no work when its set is committed again. For a
  // full result FIFO both cells search with seven levels.

  localparam int SEARCHING = 1;
  localparam int OTHER     = 0;
  localparam int STEP      = PASSES * WINDOW * ELEMENTS + 22;

  cell_config set    [2];
  cell_signal signal [2];
  longint     cycle = 0;

  // The sets wait for the plusargs, because the mode chooses the levels
  initial begin
    #0.0002;
    for (int c = 0; c < 2; c++) begin
      set[c]        = new();
      set[c].enable = 1;
      set[c].nid    = 10'(1002 + c);
      set[c].tc0    = 16'hFF00;
      set[c].fc0    = 16'hF000;
      set[c].th0    = 16'd256;
      set[c].fh0    = 16'd8192;
      set[c].thresh = 16'd700;
      set[c].da     = 16'hE010;
      set[c].dr     = 16'hFFE3;
      set[c].sa     = 16'h3000;
      set[c].sr     = 16'h0021;
      set[c].nref   = 12'd3000;
      set[c].levels = (c == SEARCHING || mode == "stall") ? 3'd7 : 3'd1;

      signal[c]             = new();
      signal[c].amplitude   = 2200;
      signal[c].noise       = 6;
      signal[c].timing      = 16'(set[c].tc0 + 416);
      signal[c].frequency   = 16'(set[c].fc0 + 13312);
      signal[c].hypothesis  = 5;
      signal[c].phase_start = 16'd24690;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    longint    cycle;
    bit [1:0]  cell_number;
    bit        overrun;
    bit        lock;
    bit        tracking;
    bit [2:0]  level;
  } port_record_t;

  port_record_t records [$];

  always @(posedge clk) begin
    if (rst_n && res_tvalid === 1'b1 && res_tready === 1'b1) begin
      records.push_back('{cycle, res_tdata[15:14], res_tdata[13], res_tdata[12], res_tdata[11], res_tdata[10:8]});
    end
  end

  function automatic int count_records(int cell_number);
    int count = 0;
    foreach (records[k]) begin
      if (records[k].cell_number == 2'(cell_number)) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic ring_byte(bit [7:0] value, bit valid = 1);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data  = value;
  endtask

  task automatic ring_write(bit [7:0] address, bit [7:0] data);
    ring_byte(8'b01_000000);
    ring_byte(address);
    ring_byte(data);
  endtask

  task automatic reset_both();
    @(negedge clk);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #300.0;
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
  endtask

  task automatic send_block(int cell_number, int burst);
    bit [31:0] beats [720];
    signal[cell_number].block(set[cell_number], 12'(burst), beats);
    for (int k = 0; k < 720; k++) begin
      fft_tvalid = 1'b1;
      fft_tuser  = {12'(burst), 2'(k / SYMBOL_BEATS), 2'(cell_number)};
      fft_tdata  = beats[k];
      fft_tlast  = (k % SYMBOL_BEATS) == SYMBOL_BEATS - 1;
      @(negedge clk);
    end
    fft_tvalid = 1'b0;
    fft_tlast  = 1'b0;
  endtask

  // ==========================================================================
  // Case
  // ==========================================================================

  initial begin
    int     burst = 40;
    int     earlier;
    longint reference;
    longint event_cycle;
    longint gap;
    bit     failed;

    // A synchronized reset that starts from random values has no falling
    // edge behind it until the second one
    #0.01;
    reset_both();
    repeat (6) @(negedge ring_clk);
    reset_both();
    repeat (4) @(negedge ring_clk);

    // Both sets and their commit
    for (int c = 0; c < 2; c++) begin
      for (int address = 0; address < 8'h18; address++) ring_write(8'(8'h20 * c + address), set[c].register_byte(address));
    end
    ring_write(8'h60, 8'h03);
    ring_byte(8'h00, 0);
    repeat (600) @(negedge clk);

    // Symbol-1 symbols start bursts that hold no block and move the write
    // bank on, since the bank array's metadata turns with it
    for (int k = 0; k < shift; k++) begin
      for (int beat = 0; beat < SYMBOL_BEATS; beat++) begin
        fft_tvalid = 1'b1;
        fft_tuser  = {12'(burst), 2'd1, 2'(SEARCHING)};
        fft_tdata  = '0;
        fft_tlast  = beat == SYMBOL_BEATS - 1;
        @(negedge clk);
      end
      fft_tvalid = 1'b0;
      fft_tlast  = 1'b0;
      burst++;
      repeat (20) @(negedge clk);
    end

    // Eight bursts fill the window and the ninth brings the eighth in
    for (int k = 0; k < WINDOW + 1; k++) begin
      send_block(OTHER, burst);
      send_block(SEARCHING, burst);
      burst++;
      repeat (500) @(negedge clk);
    end

    if (mode == "stall") begin
      // Eight records wait for the sink, and the next step starts only
      // when the first of them leaves
      while (count_records(SEARCHING) < 1) @(negedge clk);
      earlier = records.size();
      res_tready = 1'b0;
      repeat (hold) @(negedge clk);
      res_tready  = 1'b1;
      reference   = cycle;
      event_cycle = cycle;
    end else begin
      // Aimed back from the searching cell's sixth record
      while (count_records(SEARCHING) < 5) @(negedge clk);
      reference = records[records.size() - 1].cycle + STEP;
      earlier   = records.size();
      wait_cycle(reference - lead);
      event_cycle = cycle;

      // The other cell's unchanged set, or the searching cell disabled
      if (mode == "disable") begin
        ring_write(8'(8'h20 * SEARCHING), 8'h00);
        ring_write(8'h60, 8'(1 << SEARCHING));
      end else begin
        ring_write(8'h60, 8'(1 << OTHER));
      end
      ring_byte(8'h00, 0);
    end

    // A new burst whose first beat is at the given edge from the reference
    if (burst_sent) begin
      wait_cycle(reference + burst_edge);
      send_block(SEARCHING, burst);
      burst++;
    end
    wait_cycle(reference + 4 * (STEP + 2));

    gap = 0;
    for (int k = earlier; k < records.size(); k++) begin
      $display("record  cycle %0d  after %0d  cell %0d overrun %0d lock %0d tracking %0d level %0d", records[k].cycle,
               records[k].cycle - records[k - 1].cycle, records[k].cell_number, records[k].overrun, records[k].lock,
               records[k].tracking, records[k].level);
      if (k > earlier || mode != "stall") begin
        if (records[k].cycle - records[k - 1].cycle > gap) gap = records[k].cycle - records[k - 1].cycle;
      end
    end

    // Cancel: the other cell searches again at level 0 and the searching
    // cell goes on. Disable: only the step that reads at the commit
    // reports. Stall: the waiting records leave and the steps go on.
    failed = records.size() < earlier + 3;
    if (mode == "disable") begin
      failed = records.size() != earlier + 1 || records[earlier].cell_number != SEARCHING;
    end else if (mode == "cancel") begin
      failed = failed || count_records(OTHER) < 2;
      for (int k = earlier; k < records.size(); k++) begin
        if (records[k].cell_number == OTHER && records[k].level != 0) failed = 1;
      end
    end
    if (!burst_sent) begin
      for (int k = earlier; k < records.size(); k++) begin
        if (records[k].overrun) failed = 1;
      end
    end
    $display("CASE %s%s  event at %0d  reference %0d  longest gap %0d  %s",
             mode == "stall" ? $sformatf("stall %0d", hold) : $sformatf("%s lead %0d", mode, lead),
             burst_sent ? $sformatf(" burst %0d", burst_edge) : "", event_cycle, reference, gap,
             failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
