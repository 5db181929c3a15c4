// ============================================================================
// bank_top.sv - reset constraint of the bank array miter
// ============================================================================

module bank_top;

  // Clock and edge count
  (* gclk *) reg formal_clock;

  reg       clk   = 1'b0;
  reg [2:0] edges = 3'd0;

  always @(posedge formal_clock) begin
    clk <= !clk;
    if (!clk && edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  // The port reset lasts at least 29 clk periods and the synchronizer adds
  // two edges, so the unit's reset spans at least 30 clk edges. Four are
  // enough to fill the unreset pipelines, and a longer reset from the free
  // start state is the same case. It is released after an edge.
  localparam [2:0] RESET_EDGES = 3'd4;

  wire rst_n = (edges > RESET_EDGES) || (edges == RESET_EDGES && !clk);

  // The macro outputs are left open here, so both copies read the same
  // free value
  wire         trigger;

  // Internal state of both copies, exposed by the .sby script
  wire [31:0]  gold_read_data;
  wire [31:0]  gate_read_data;
  wire         read_pending;
  wire [8:0]   bank_enable;
  wire [8:0]   bank_write;
  wire [26:0]  meta_delay;
  wire [2:0]   stage_live;
  wire [26:0]  stage_select;
  wire [31:0]  gold_rewrite_read_data;
  wire [31:0]  gate_rewrite_read_data;
  wire [3:0]   read_delay;
  wire [3:0]   rewrite_bank_now;
  wire [191:0] gold_rescaled;
  wire [191:0] gate_rescaled;
  wire [7:0]   arrival_count;
  wire [7:0]   write_count;

  miter u_miter (
    .in_clk                       (clk),
    .in_rst_n                     (rst_n),
    .trigger                      (trigger),
    .probe_gold_read_data         (gold_read_data),
    .probe_gate_read_data         (gate_read_data),
    .probe_read_pending           (read_pending),
    .probe_bank_enable            (bank_enable),
    .probe_bank_write             (bank_write),
    .probe_meta_delay             (meta_delay),
    .probe_stage_live             (stage_live),
    .probe_stage_select           (stage_select),
    .probe_gold_rewrite_read_data (gold_rewrite_read_data),
    .probe_gate_rewrite_read_data (gate_rewrite_read_data),
    .probe_read_delay             (read_delay),
    .probe_rewrite_bank           (rewrite_bank_now),
    .probe_gold_rescaled          (gold_rescaled),
    .probe_gate_rescaled          (gate_rescaled),
    .probe_arrival_count          (arrival_count),
    .probe_write_count            (write_count)
  );

  // Bank 0's read register was loaded at the last clk edge
  reg loaded;

  always @(posedge clk) begin
    loaded <= read_pending;
  end

  // Bank 0 read in this cycle
  wire bank_read = bank_enable[0] && !bank_write[0];

  // Rescale buffer entries between write_count and arrival_count
  wire [7:0] buffered = arrival_count - write_count;

  function automatic buffered_entry(input [2:0] entry);
    buffered_entry = (buffered >= 8'd8) || ({5'd0, entry - write_count[2:0]} < buffered);
  endfunction

  // Outputs agree once the reset is released. Every reader shares the
  // reset, and an unreset pipeline register holds its power-up value until
  // it has been loaded.
  always @* begin
    if (rst_n) begin
      assert (!trigger);
    end
  end

  // Invariants, proved along with the outputs. Bank 0's read registers
  // differ at most in bit 4 and agree after a load, and every reader takes
  // the register only in the cycle after a load.
  always @* begin
    if (rst_n) begin
      assert (((gold_read_data ^ gate_read_data) & ~32'h10) == 32'd0);
      if (loaded) begin
        assert (gold_read_data == gate_read_data);
      end

      // Metadata ring
      if (meta_delay[0]) begin
        assert (bank_read);
      end
      if (meta_delay[9]) begin
        assert (read_pending);
      end
      if (meta_delay[18]) begin
        assert (loaded);
      end

      // Stream mux
      if (stage_live[0] && stage_select[0]) begin
        assert (bank_read);
      end
      if (stage_live[1] && stage_select[9]) begin
        assert (read_pending);
      end
      if (stage_live[2] && stage_select[18]) begin
        assert (loaded);
      end

      // Rewrite read path
      if (read_delay[0] && rewrite_bank_now == 4'd0) begin
        assert (bank_read);
      end
      if (read_delay[1] && rewrite_bank_now == 4'd0) begin
        assert (read_pending);
      end
      if (read_delay[2] && rewrite_bank_now == 4'd0) begin
        assert (loaded);
      end
      if (read_delay[3]) begin
        assert (gold_rewrite_read_data == gate_rewrite_read_data);
      end
    end
  end

  // The unreset rescale buffer agrees in every entry that waits for its write
  genvar entry;

  for (entry = 0; entry < 8; entry = entry + 1) begin : buffer_check
    always @* begin
      if (rst_n && buffered_entry(entry)) begin
        assert (gold_rescaled[24 * entry +: 24] == gate_rescaled[24 * entry +: 24]);
      end
    end
  end

endmodule
