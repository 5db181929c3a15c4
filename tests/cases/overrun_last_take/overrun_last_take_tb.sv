// ============================================================================
// overrun_last_take_tb.sv - burst landing on a finishing step's last take
// ============================================================================

`timescale 1ns / 1ps

module overrun_last_take_tb;

  import sync_refiner_model_pkg::*;
  import sync_refiner_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks, ports and the design
  // ==========================================================================

  real         clk_period  = 8.695;
  real         ring_period = 50.0;
  int          offset      = 0;

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b1;
  logic [31:0] fft_tdata     = '0;
  logic        fft_tvalid    = 1'b0;
  logic        fft_tlast     = 1'b0;
  logic [15:0] fft_tuser     = '0;
  logic        fft_tready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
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
    .res_tready     (1'b1),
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
    void'($value$plusargs("offset=%d", offset));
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
  // Cell, limits and bench state
  // ==========================================================================

  localparam int CELL         = 1;
  localparam int RECORD_BOUND = PASSES * WINDOW * ELEMENTS + 24;
  localparam int WATCH_STEPS  = 4;

  cell_config set;
  cell_signal signal;
  longint     cycle = 0;

  initial begin
    set        = new();
    set.enable = 1;
    set.nid    = 10'd1002;
    set.tc0    = 16'hFF00;
    set.fc0    = 16'hF000;
    set.th0    = 16'd256;
    set.fh0    = 16'd8192;
    set.thresh = 16'd700;
    set.da     = 16'hE010;
    set.dr     = 16'hFFE3;
    set.sa     = 16'h3000;
    set.sr     = 16'h0021;
    set.nref   = 12'd3000;

    // Seven levels keep the cell searching, so steps run back to back
    set.levels = 3'd7;

    signal             = new();
    signal.amplitude   = 2200;
    signal.noise       = 6;
    signal.timing      = 16'(set.tc0 + 416);
    signal.frequency   = 16'(set.fc0 + 13312);
    signal.hypothesis  = 5;
    signal.phase_start = 16'd24690;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // No step to aim at, or the fill stalled
  always @(negedge clk) begin
    if (cycle > 150000) begin
      $display("OFFSET %3d  no target step by cycle %0d  SETUP", offset, cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  typedef struct {
    longint    cycle;
    bit [1:0]  cell_number;
    bit        overrun;
    bit        lock;
    bit        tracking;
    bit [2:0]  level;
    bit [15:0] metric;
  } port_record_t;

  port_record_t records [$];
  longint       accepted_new_burst = -1;
  longint       first_new_beat     = -1;
  bit [11:0]    stream_burst;
  bit           stream_started     = 0;

  // The count moves on at this edge, so the edge's own number is one more
  always @(posedge clk) begin
    if (rst_n && fft_tvalid && fft_tready === 1'b1) begin
      if (stream_started && fft_tuser[15:4] != stream_burst) begin
        accepted_new_burst = cycle + 1;
        if (steps > 1) first_new_beat = cycle + 1;
      end
      stream_burst   = fft_tuser[15:4];
      stream_started = 1;
    end
    if (rst_n && res_tvalid === 1'b1) begin
      records.push_back('{cycle + 1, res_tdata[15:14], res_tdata[13], res_tdata[12], res_tdata[11],
                          res_tdata[10:8], res_tdata[31:16]});
    end
  end

  // ==========================================================================
  // Step timing, taken inside the design
  // ==========================================================================

  // Every cycle below is the posedge count at the negedge after the edge,
  // so a register's value and the decision that reads it share one number.
  // An overrun on cycle n meets the take that is high on cycle n.
  wire take_last_finishing = dut.u_decision_unit.take && dut.u_decision_unit.take_last
                           && dut.u_decision_unit.run_finishing;
  wire last_pass_start     = dut.u_bank_array.issue_valid && dut.u_bank_array.issue_pass_first
                           && dut.u_decision_unit.issue_pass == PASSES - 1
                           && dut.u_decision_unit.run_live;

  int     steps          = 0;
  longint pass_start [$];
  longint last_take  [$];
  longint last_read  [$];
  longint step_start [$];
  int     switch_latency = -1;
  longint overrun_cycle  = -1;
  string  overrun_met    = "nothing";

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_decision_unit.start_step) begin
        steps++;
        step_start.push_back(cycle);
      end
      if (last_pass_start) pass_start.push_back(cycle);
      if (dut.u_bank_array.issue_step_last) last_read.push_back(cycle);
      if (take_last_finishing) last_take.push_back(cycle);

      // Capture latency from the accepted beat to the switch
      if (dut.u_bank_array.burst_switch && switch_latency < 0 && accepted_new_burst >= 0) begin
        switch_latency = int'(cycle - accepted_new_burst);
      end

      // Decision unit state under the first overrun after the fill
      if (dut.u_bank_array.overrun && overrun_cycle < 0 && steps > 0) begin
        overrun_cycle = cycle;
        if (take_last_finishing)                    overrun_met = "last_take";
        else if (dut.u_decision_unit.best_last)     overrun_met = "best_last";
        else if (dut.u_decision_unit.judge_valid)   overrun_met = "judge";
        else if (dut.u_decision_unit.run_finishing) overrun_met = "finishing";
        else if (dut.u_decision_unit.run_live)      overrun_met = "next_step";
        else if (dut.u_decision_unit.prep_live)     overrun_met = "prepared";
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic clk_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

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

  // One beat a cycle, from the negedge before the beat's edge
  task automatic send_block(int burst);
    bit [31:0] beats [720];
    signal.block(set, 12'(burst), beats);
    for (int k = 0; k < 720; k++) begin
      fft_tvalid = 1'b1;
      fft_tuser  = {12'(burst), 2'(k / SYMBOL_BEATS), 2'(CELL)};
      fft_tdata  = beats[k];
      fft_tlast  = (k % SYMBOL_BEATS) == SYMBOL_BEATS - 1;
      @(negedge clk);
    end
    fft_tvalid = 1'b0;
    fft_tlast  = 1'b0;
  endtask

  // ==========================================================================
  // Probe
  // ==========================================================================

  function automatic string record_text(port_record_t r);
    return $sformatf("cycle %0d cell %0d overrun %0d lock %0d tracking %0d level %0d metric %0d",
                     r.cycle, r.cell_number, r.overrun, r.lock, r.tracking, r.level, r.metric);
  endfunction

  initial begin
    int           burst = 40;
    int           earlier;
    int           expected_level;
    int           measured;
    int           later;
    longint       calibration;
    longint       launch;
    longint       deadline;
    longint       watch_end;
    port_record_t previous;
    port_record_t finishing;
    bit           found;
    bit           failed;
    string        verdict;

    // A synchronized reset that starts from random values has no falling
    // edge behind it until the second one
    #0.01;
    reset_both();
    repeat (6) @(negedge ring_clk);
    reset_both();
    repeat (4) @(negedge ring_clk);

    // Cell 1 set and commit
    for (int address = 0; address < 8'h18; address++) begin
      ring_write(8'(8'h20 * CELL + address), set.register_byte(address));
    end
    ring_write(8'h60, 8'(1 << CELL));
    ring_byte(8'h00, 0);
    clk_wait(600);

    // Eight bursts fill the window and the ninth brings the eighth in
    for (int k = 0; k < WINDOW + 1; k++) begin
      send_block(burst);
      burst++;
      clk_wait(500);
    end

    // The first step times the last pass, and the second one is the target
    while (last_take.size() < 1 || pass_start.size() < 2) @(negedge clk);
    calibration = last_take[0] - pass_start[0];
    earlier = records.size();
    launch = pass_start[1] + calibration + offset - 1 - switch_latency;
    wait_cycle(launch - 1);
    send_block(burst);

    // Ports: the finishing step's record, then the steps after it
    deadline  = records[earlier - 1].cycle + RECORD_BOUND;
    watch_end = deadline + WATCH_STEPS * RECORD_BOUND;
    wait_cycle(watch_end);

    previous       = records[earlier - 1];
    expected_level = (previous.lock && !previous.tracking) ? previous.level + 1 : 0;
    found          = 0;
    if (records.size() > earlier) begin
      finishing = records[earlier];
      found     = finishing.cycle <= deadline && finishing.cell_number == CELL && !finishing.overrun
               && finishing.level == expected_level;
    end
    later    = records.size() - earlier - 1;
    measured = (overrun_cycle < 0 || last_take.size() < 2) ? 9999 : int'(overrun_cycle - last_take[1]);
    failed   = !found || later < 2;

    $display("previous record  %s", record_text(previous));
    for (int k = earlier; k < records.size(); k++) $display("record           %s", record_text(records[k]));
    $display("timing           last read %0d, last take %0d, overrun %0d, switch latency %0d, watched to %0d",
             last_read.size() > 1 ? last_read[1] : -1, last_take.size() > 1 ? last_take[1] : -1,
             overrun_cycle, switch_latency, watch_end);
    $display("at the end       steps started %0d, run_finishing %0d, prep_live %0d", steps,
             dut.u_decision_unit.run_finishing, dut.u_decision_unit.prep_live);

    // Port-level timing against the target step's last read: the burst's
    // first beat, the overrun, and each step start after the overrun
    if (last_read.size() > 1 && first_new_beat >= 0) begin
      string starts = "";
      foreach (step_start[k]) begin
        if (step_start[k] > first_new_beat) starts = {starts, $sformatf(" %0d", step_start[k] - last_read[1])};
      end
      $display("from last read   first beat %0d, overrun %0d, steps started at%s", first_new_beat - last_read[1],
               overrun_cycle - last_read[1], starts);
    end

    if (measured != offset) begin
      verdict = "SETUP";
      failed  = 1;
    end else begin
      verdict = failed ? "FAIL" : "PASS";
    end
    $display("OFFSET %3d  overrun at take%s%0d on %-9s  finishing record %-7s  later records %0d  last record %0d of %0d  %s",
             offset, measured < 0 ? "" : "+", measured, overrun_met, found ? "yes" : "missing", later < 0 ? 0 : later,
             records[records.size() - 1].cycle, watch_end, verdict);
    $finish;
  end

endmodule
