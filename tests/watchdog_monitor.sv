// ============================================================================
// watchdog_monitor.sv - record watchdog of a searching cell
// ============================================================================

module watchdog_monitor (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic [63:0] res_tdata,
  input  logic        res_tvalid,
  input  logic        res_tready,
  input  logic        fft_tready
);

  import sync_refiner_pkg::PASSES;
  import sync_refiner_pkg::PASS_CYCLES;

  // A burst that drops a step prepared from idle before the bank array has
  // answered delays the next start to F + 45 at the worst write bank, and
  // that record leaves 6,976 cycles after the dropped step's overrun record
  localparam int LIMIT  = PASSES * PASS_CYCLES + 64;

  // A committed set can wait for the running and prepared steps of its own
  // cell and of three transfers ahead of it, so records of the old set can
  // leave for eight steps
  localparam int SETTLE = 8 * (PASSES * PASS_CYCLES + 24);

  localparam bit [7:0] COMMIT = 8'h60;
  localparam int       STDOUT = 32'h8000_0001;

  int          out         = STDOUT;
  string       path;
  int          limit       = LIMIT;
  longint      settle_time = SETTLE;
  longint      cycle       = 0;
  bit [2:0]    searching   = '0;
  bit [2:0]    enabled     = '0;
  longint      settle [3]  = '{0, 0, 0};
  bit [2:0]    commits     = '0;
  longint      quiet       = 0;
  longint      last_record = -1;
  longint      largest     = 0;
  longint      largest_at  = -1;
  int          armed_gaps  = 0;
  longint      fired_at    = -1;

  initial begin
    void'($value$plusargs("watchdog_limit=%d", limit));
    void'($value$plusargs("watchdog_settle=%d", settle_time));
    if ($value$plusargs("watchdog_file=%s", path)) begin
      out = $fopen(path, "w");
      if (out == 0) $display("WATCHDOG cannot write %s", path);
    end
  end

  // ==========================================================================
  // Commits on the ring
  // ==========================================================================
  // Only a write frame with hop count 0 acts on this node. The set reaches
  // the clk side later, so the cell is left out before the set applies.

  int          position = 0;
  bit [1:0]    operation;
  bit [5:0]    hops;
  bit [7:0]    address;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1 || ring_in_valid !== 1'b1) begin
      position = 0;
    end else begin
      case (position)
        0: begin
          operation = ring_in_data[7:6];
          hops      = ring_in_data[5:0];
          position  = 1;
        end
        1: begin
          address  = ring_in_data;
          position = 2;
        end
        default: begin
          if (operation == 2'b01 && hops == 6'd0 && address == COMMIT) commits = commits | ring_in_data[2:0];
          position = 0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Records and gaps
  // ==========================================================================
  // Samples are taken as a register on clk would take them, and cycles are
  // numbered as the testbench numbers them. A cycle with res_tready low is
  // not counted, because the record may wait for the sink.

  always @(posedge clk) begin
    bit       record;
    bit       armed;
    bit [1:0] number;
    bit [2:0] level;

    record = res_tvalid === 1'b1 && res_tready === 1'b1;

    // A clk reset alone keeps the ring side's committed sets, which are
    // sent again, so only both resets together disable every cell
    if (fft_tready !== 1'b1) begin
      searching = '0;
      settle    = '{0, 0, 0};
      quiet     = 0;
      if (ring_rst_n !== 1'b1) enabled = '0;
    end else begin
      // Steps that started under the old set still report, and the set
      // can wait behind the other cells' transfers, so a committed cell
      // that may have steps is left out until its settle count has run
      // down. The other cells stay armed, so that a hang after a commit is
      // still seen.
      if (commits != 0) begin
        for (int c = 0; c < 3; c++) begin
          if (commits[c] && enabled[c]) settle[c] = settle_time;
        end
        enabled   = enabled | commits;
        searching = searching & ~commits;
        commits   = '0;
      end
      if (res_tready === 1'b1) begin
        for (int c = 0; c < 3; c++) begin
          if (settle[c] > 0) settle[c]--;
        end
      end

      armed = searching != 0;

      if (record) begin
        if (armed) begin
          armed_gaps++;
          if (quiet + 1 > largest) begin
            largest    = quiet + 1;
            largest_at = cycle;
          end
        end

        // Next step of the cell from the record's fields
        number = res_tdata[15:14];
        level  = res_tdata[10:8];
        if (number < 2'd3 && settle[number] == 0) begin
          searching[number] = !res_tdata[11] && (res_tdata[13] ? level != 3'd0 : res_tdata[12]);
        end
        quiet       = 0;
        last_record = cycle;
      end else if (armed && res_tready === 1'b1) begin
        quiet++;
        if (quiet == limit && fired_at < 0) fired_at = cycle;
      end
    end

    cycle = cycle + 1;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    string where;
    where = largest_at >= 0 ? $sformatf(" at %0d", largest_at) : "";
    if (quiet > largest) begin
      largest = quiet;
      where   = " open at the end";
    end
    $fdisplay(out, "WATCHDOG limit %0d  settle %0d  armed gaps %0d  largest %0d%s  last record %0d  end %0d  %s", limit,
              settle_time, armed_gaps, largest, where, last_record, cycle,
              fired_at < 0 ? "QUIET" : $sformatf("FIRED at %0d", fired_at));
    if (out != STDOUT && out != 0) $fclose(out);
  end

endmodule

bind sync_refiner watchdog_monitor u_watchdog_monitor (
  .clk           (clk),
  .ring_clk      (ring_clk),
  .ring_rst_n    (ring_rst_n),
  .ring_in_data  (ring_in_data),
  .ring_in_valid (ring_in_valid),
  .res_tdata     (res_tdata),
  .res_tvalid    (res_tvalid),
  .res_tready    (res_tready),
  .fft_tready    (fft_tready)
);
