// ============================================================================
// result_stream.sv - eight-record FIFO on the result port
// ============================================================================

module result_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_push,
  input  logic [63:0] record_data,
  output logic [3:0]  record_count,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready
);

  // The output register is the eighth entry
  localparam int DEPTH = 7;

  logic [63:0] store [DEPTH];
  logic [63:0] store_head;
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  fill;
  logic        load_output;
  logic        from_store;
  logic        into_store;
  logic        res_tdata_clk;

  assign load_output  = !res_tvalid || res_tready;
  assign from_store   = load_output && (fill != 3'd0);
  assign into_store   = record_push && !(load_output && fill == 3'd0);
  assign record_count = 4'(fill) + 4'(res_tvalid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      head       <= 3'd0;
      tail       <= 3'd0;
      fill       <= 3'd0;
    end else begin
      if (load_output) begin
        if (fill != 3'd0) begin
          res_tvalid <= 1'b1;
        end else if (record_push) begin
          res_tvalid <= 1'b1;
        end else begin
          res_tvalid <= 1'b0;
        end
      end
      if (from_store) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 1'b1;
      end
      if (into_store) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 1'b1;
      end
      fill <= fill + 3'(into_store) - 3'(from_store);
    end
  end

  // Output data
  clock_gate u_res_tdata_gate (
    .clk         (clk),
    .enable      (load_output && ((fill != 3'd0) || record_push)),
    .test_enable (scan_en),
    .gated_clk   (res_tdata_clk)
  );

  always_ff @(posedge res_tdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tdata <= 64'd0;
    end else if (fill != 3'd0) begin
      res_tdata <= store_head;
    end else begin
      res_tdata <= record_data;
    end
  end

  // Head entry, selected without an index past the last entry
  always_comb begin
    store_head = store[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (head == 3'(k)) begin
        store_head = store[k];
      end
    end
  end

  // Entries on gated clocks. A record that goes straight to the output
  // register is also written at the tail, which is free, so the write
  // enable does not wait for res_tready.
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (record_push && tail == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= record_data;
    end

    assign store[k] = entry;
  end

  // The decision unit never starts a step that could overfill the queue
  always_ff @(posedge clk) begin
    if (rst_n && record_push) begin
      assert (record_count < 4'd8 || res_tready)
        else $error("result FIFO overflow");
    end
  end

endmodule
