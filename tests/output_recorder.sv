// ============================================================================
// output_recorder.sv - port trace of the design, cycle by cycle
// ============================================================================

module output_recorder (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic [63:0] res_tdata,
  input  logic        res_tvalid,
  input  logic        res_tready,
  input  logic        fft_tready,
  input  logic [7:0]  ring_out_data,
  input  logic        ring_out_valid
);

  int          file       = 0;
  string       path;
  longint      cycle      = 0;
  longint      ring_cycle = 0;
  logic [75:0] clk_last;
  logic [8:0]  ring_last;

  initial begin
    if ($value$plusargs("trace_file=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("BENCH FAIL cannot write the output trace %s", path);
      end else begin
        $fwrite(file, "# columns: cycle res_tdata res_tvalid res_tready fft_tready ring_out_data ring_out_valid");
        $fwrite(file, " | r ring_cycle ring_out_data ring_out_valid | end cycles ring_cycles\n");
      end
    end
  end

  // ==========================================================================
  // Samples
  // ==========================================================================
  // Each edge takes the values from before it, as a register on that clock
  // would. The design's registers load by nonblocking assignment and the
  // bench drives its inputs at the falling edge, so no sample races an update.
  // A cycle number counts the rising edges before the sampled one, as the
  // bench's own cycle count does.

  always @(posedge clk) begin
    logic [75:0] clk_view;
    clk_view = {res_tdata, res_tvalid, res_tready, fft_tready, ring_out_data, ring_out_valid};
    if (file != 0 && (cycle == 0 || clk_view != clk_last)) begin
      $fwrite(file, "%0d %h %b %b %b %h %b\n", cycle, res_tdata, res_tvalid, res_tready, fft_tready,
              ring_out_data, ring_out_valid);
    end
    clk_last = clk_view;
    cycle    = cycle + 1;
  end

  // Ring outputs again in their own clock, so that an edge that meets a clk
  // edge is compared in the ring's count as well
  always @(posedge ring_clk) begin
    logic [8:0] ring_view;
    ring_view = {ring_out_data, ring_out_valid};
    if (file != 0 && (ring_cycle == 0 || ring_view != ring_last)) begin
      $fwrite(file, "r %0d %h %b\n", ring_cycle, ring_out_data, ring_out_valid);
    end
    ring_last  = ring_view;
    ring_cycle = ring_cycle + 1;
  end

  // Length of the run, so that a run cut short differs
  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d %0d\n", cycle, ring_cycle);
      $fclose(file);
    end
  end

endmodule

bind sync_refiner output_recorder u_output_recorder (
  .clk            (clk),
  .ring_clk       (ring_clk),
  .res_tdata      (res_tdata),
  .res_tvalid     (res_tvalid),
  .res_tready     (res_tready),
  .fft_tready     (fft_tready),
  .ring_out_data  (ring_out_data),
  .ring_out_valid (ring_out_valid)
);
