// ============================================================================
// generation_top.sv - reset and mode constraints of the generation miter
// ============================================================================

module generation_top;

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

  // The configuration handshake's cfg_valid register shares the unit's
  // reset, so it is 0 while the reset is asserted
  wire cfg_valid_free = $anyseq;
  wire cfg_valid      = rst_n && cfg_valid_free;

  // Functional mode
  wire         trigger;

  // Internal state of both copies, exposed by the .sby script
  wire [5:0]   gold_generation;
  wire [5:0]   gate_generation;
  wire [1:0]   gold_active_generation;
  wire [1:0]   gate_active_generation;
  wire [1:0]   gold_rewrite_generation;
  wire [1:0]   gate_rewrite_generation;
  wire         block_active;
  wire [1:0]   active_cell;
  wire         rewrite_busy;
  wire         rewrite_done;
  wire [1:0]   rewrite_cell;
  wire [191:0] gold_rescaled;
  wire [191:0] gate_rescaled;
  wire [7:0]   arrival_count;
  wire [7:0]   write_count;

  miter u_miter (
    .in_clk                        (clk),
    .in_rst_n                      (rst_n),
    .in_scan_mode                  (1'b0),
    .in_cfg_valid                  (cfg_valid),
    .trigger                       (trigger),
    .probe_gold_generation         (gold_generation),
    .probe_gate_generation         (gate_generation),
    .probe_gold_active_generation  (gold_active_generation),
    .probe_gate_active_generation  (gate_active_generation),
    .probe_gold_rewrite_generation (gold_rewrite_generation),
    .probe_gate_rewrite_generation (gate_rewrite_generation),
    .probe_block_active            (block_active),
    .probe_active_cell             (active_cell),
    .probe_rewrite_busy            (rewrite_busy),
    .probe_rewrite_done            (rewrite_done),
    .probe_rewrite_cell            (rewrite_cell),
    .probe_gold_rescaled           (gold_rescaled),
    .probe_gate_rescaled           (gate_rescaled),
    .probe_arrival_count           (arrival_count),
    .probe_write_count             (write_count)
  );

  // Generation offset of each cell between the copies, 0 for cell 3
  wire [1:0] offset_0 = gold_generation[1:0] - gate_generation[1:0];
  wire [1:0] offset_1 = gold_generation[3:2] - gate_generation[3:2];
  wire [1:0] offset_2 = gold_generation[5:4] - gate_generation[5:4];

  function automatic [1:0] offset_of(input [1:0] cell);
    case (cell)
      2'd0:    offset_of = offset_0;
      2'd1:    offset_of = offset_1;
      2'd2:    offset_of = offset_2;
      default: offset_of = 2'd0;
    endcase
  endfunction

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

  // Invariants, proved along with the outputs. The copies' generations
  // differ, and the capture writer's copies of a cell's generation differ
  // by the same amount while its block or rewrite is open.
  always @* begin
    if (rst_n) begin
      if (block_active) begin
        assert (gold_active_generation - gate_active_generation == offset_of(active_cell));
      end
      if (rewrite_busy || rewrite_done) begin
        assert (gold_rewrite_generation - gate_rewrite_generation == offset_of(rewrite_cell));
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
