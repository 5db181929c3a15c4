// ============================================================================
// bank_array.sv - burst banks, valid flags and window reads
// ============================================================================

module bank_array #(
  parameter int LANES = sync_refiner_pkg::LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             elem_write,
  input  logic [3:0]       elem_bank,
  input  logic [8:0]       elem_address,
  input  logic [31:0]      elem_data,
  input  logic             rewrite_enable,
  input  logic             rewrite_write,
  input  logic [3:0]       rewrite_bank,
  input  logic [8:0]       rewrite_address,
  input  logic [31:0]      rewrite_data,
  output logic [31:0]      rewrite_read_data,
  input  logic [3:0]       write_bank,
  input  logic             burst_switch,
  input  logic             rewrite_busy,
  input  logic [3:0]       rewrite_busy_bank,
  input  logic             block_valid,
  input  logic [1:0]       block_cell,
  input  logic [3:0]       block_bank,
  input  logic             block_clear,
  input  logic [1:0]       clear_cell,
  input  logic [3:0]       clear_bank,
  input  logic [2:0]       identity_change,
  input  logic             prepare,
  input  logic [1:0]       prepare_cell,
  output logic             prepared,
  output logic [7:0]       slot_valid,
  output logic [7:0][11:0] slot_burst,
  input  logic             read_start,
  output logic             issue_valid,
  output logic [2:0]       issue_slot,
  output logic [7:0]       issue_element,
  output logic             issue_pass_first,
  output logic             issue_pass_last,
  output logic             issue_step_last,
  output logic             stream_valid,
  output logic [11:0]      stream_i,
  output logic [11:0]      stream_q,
  output logic             overrun,
  output logic [2:0]       window_full,
  output logic [2:0]       fresh_pulse
);

  import sync_refiner_pkg::*;

  localparam int STEP_PASSES = (CANDIDATES + LANES - 1) / LANES;
  localparam int PASS_BITS   = (STEP_PASSES > 1) ? $clog2(STEP_PASSES) : 1;

  localparam logic [7:0]           LAST_ELEMENT = 8'(ELEMENTS - 1);
  localparam logic [PASS_BITS-1:0] LAST_PASS    = PASS_BITS'(STEP_PASSES - 1);

  function automatic logic [3:0] incoming_bank_of(input logic [3:0] write);
    return (write == 4'(BANKS - 1)) ? 4'd0 : write + 4'd1;
  endfunction

  // Window slot p of write bank w is bank (w + 1 + p) mod 9
  function automatic logic [3:0] slot_bank(input logic [3:0] write, input logic [2:0] slot);
    logic [4:0] sum;
    sum = 5'(write) + 5'(slot) + 5'd1;
    if (sum >= 5'(BANKS)) begin
      sum = sum - 5'(BANKS);
    end
    return sum[3:0];
  endfunction

  // Cell 3 and banks 9 to 15 hold nothing, so their bits read as zero
  function automatic logic cell_bit(input logic [2:0] bits, input logic [1:0] index);
    logic [3:0] padded;
    padded = {1'b0, bits};
    return padded[index];
  endfunction

  function automatic logic bank_bit(input logic [BANKS-1:0] bits, input logic [3:0] bank);
    logic [15:0] padded;
    padded = 16'(bits);
    return padded[bank];
  endfunction

  // ==========================================================================
  // Valid flags, busy bank and window entry
  // ==========================================================================

  logic [BANKS-1:0][2:0] valid_flag;
  logic [BANKS-1:0][2:0] readable;
  logic [BANKS-1:0][2:0] readable_last;
  logic [BANKS-1:0]      busy;
  logic [3:0]            incoming_bank;
  logic                  flag_event;
  logic                  valid_flag_clk;

  assign incoming_bank = incoming_bank_of(write_bank);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      busy[b] = rewrite_busy & (rewrite_busy_bank == 4'(b));
      for (int c = 0; c < 3; c++) begin
        readable[b][c] = valid_flag[b][c] & ~busy[b] & (write_bank != 4'(b));
      end
    end
  end

  // One gate for all 27 flags, so each flag keeps its own hold below
  assign flag_event = (|identity_change) | burst_switch | block_clear | block_valid;

  clock_gate u_valid_flag_gate (
    .clk         (clk),
    .enable      (flag_event),
    .test_enable (scan_en),
    .gated_clk   (valid_flag_clk)
  );

  // Clears win over a set in the same cycle
  always_ff @(posedge valid_flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_flag <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < 3; c++) begin
          if (identity_change[c]) begin
            valid_flag[b][c] <= 1'b0;
          end else if (burst_switch && (incoming_bank == 4'(b))) begin
            valid_flag[b][c] <= 1'b0;
          end else if (block_clear && (clear_bank == 4'(b)) && (clear_cell == 2'(c))) begin
            valid_flag[b][c] <= 1'b0;
          end else if (block_valid && (block_bank == 4'(b)) && (block_cell == 2'(c))) begin
            valid_flag[b][c] <= 1'b1;
          end
        end
      end
    end
  end

  logic [2:0] entered;
  logic [2:0] all_readable;

  always_comb begin
    entered      = '0;
    all_readable = '1;
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < 3; c++) begin
        entered[c] = entered[c] | (readable[b][c] & ~readable_last[b][c]);
        if (write_bank != 4'(b)) begin
          all_readable[c] = all_readable[c] & readable[b][c];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable_last <= '0;
      fresh_pulse   <= '0;
      window_full   <= '0;
    end else begin
      readable_last <= readable;
      fresh_pulse   <= entered;
      window_full   <= all_readable;
    end
  end

  // ==========================================================================
  // Snapshot and hold
  // ==========================================================================

  // The next step is prepared while the running one reads its last pass, so
  // the snapshot is kept apart from the running step's copy.
  logic             prepare_held;
  logic             lost;
  logic [3:0]       prep_write_bank;
  logic [1:0]       prep_cell;
  logic [BANKS-1:0] prep_valid;

  logic             reading;
  logic             last_read;
  logic             prep_clk;
  logic [1:0]       switch_before;

  // A new burst takes window slot 0, so any switch while held costs the
  // step. The work decision reads the window two cycles before the
  // snapshot, so a switch in either of those cycles costs it as well.
  assign lost = (burst_switch & (reading | prepare_held | prepare))
              | (prepare & (|switch_before));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_held  <= 1'b0;
      overrun       <= 1'b0;
      switch_before <= '0;
    end else begin
      overrun       <= lost;
      switch_before <= {switch_before[0], burst_switch};

      if (lost) begin
        prepare_held <= 1'b0;
      end else if (prepare) begin
        prepare_held <= 1'b1;
      end else if (read_start) begin
        prepare_held <= 1'b0;
      end
    end
  end

  clock_gate u_prep_gate (
    .clk         (clk),
    .enable      (prepare),
    .test_enable (scan_en),
    .gated_clk   (prep_clk)
  );

  always_ff @(posedge prep_clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_write_bank <= 4'(BANKS - 1);
      prep_cell       <= '0;
      prep_valid      <= '0;
    end else begin
      prep_write_bank <= write_bank;
      prep_cell       <= prepare_cell;
      for (int b = 0; b < BANKS; b++) begin
        prep_valid[b] <= cell_bit(valid_flag[b], prepare_cell) & ~busy[b] & (write_bank != 4'(b));
      end
    end
  end

  // ==========================================================================
  // Metadata reads
  // ==========================================================================

  // A bank that the running step is reading gets its metadata read later
  logic [31:0]           read_data [BANKS];
  logic [BANKS-1:0]      read_hit;
  logic [BANKS-1:0]      meta_pending;
  logic [BANKS-1:0]      meta_hit;
  logic [2:0][BANKS-1:0] meta_delay;
  logic [8:0]            meta_address;
  logic                  collecting;
  logic                  collect_done;

  assign meta_address = 9'(META_BASE) + 9'(prep_cell);
  assign meta_hit     = meta_pending & ~read_hit;
  assign collect_done = collecting & ~(|meta_pending) & ~(|meta_delay);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_pending <= '0;
      meta_delay   <= '0;
      collecting   <= 1'b0;
    end else begin
      meta_delay <= {meta_delay[1:0], meta_hit};

      if (prepare && !lost) begin
        for (int b = 0; b < BANKS; b++) begin
          meta_pending[b] <= cell_bit(valid_flag[b], prepare_cell) & ~busy[b] & (write_bank != 4'(b));
        end
      end else if (lost) begin
        meta_pending <= '0;
      end else begin
        meta_pending <= meta_pending & ~meta_hit;
      end

      if (prepare) begin
        collecting <= 1'b1;
      end else if (collect_done) begin
        collecting <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Metadata ring
  // ==========================================================================

  // Each bank's word lands in its own entry. The ring then turns left by
  // (w + 1) mod 9 places, one a cycle, so that entry p holds slot p. This
  // costs up to eight cycles but replaces eight nine-way muxes.
  typedef struct packed {
    logic        valid;
    logic [11:0] burst;
    logic [2:0]  exponent;
  } meta_t;

  meta_t [BANKS-1:0] meta_ring;
  meta_t [BANKS-1:0] meta_ring_turned;
  logic  [BANKS-1:0] meta_ring_load;
  logic  [3:0]       turns_left;
  logic              turning;
  logic              turned;

  assign turned           = turning & (turns_left == 4'd0);
  assign meta_ring_turned = {meta_ring[0], meta_ring[BANKS-1:1]};
  assign meta_ring_load   = {BANKS{prepare | (turning & ~turned)}} | meta_delay[2];

  for (genvar b = 0; b < BANKS; b++) begin : gen_meta_ring
    logic  meta_ring_clk;
    meta_t entry;

    clock_gate u_meta_ring_gate (
      .clk         (clk),
      .enable      (meta_ring_load[b]),
      .test_enable (scan_en),
      .gated_clk   (meta_ring_clk)
    );

    always_ff @(posedge meta_ring_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (prepare) begin
        entry <= '0;
      end else if (turning && !turned) begin
        entry <= meta_ring_turned[b];
      end else begin
        entry <= {1'b1, read_data[b][14:0]};
      end
    end

    assign meta_ring[b] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turns_left <= '0;
      turning    <= 1'b0;
    end else begin
      if (collect_done) begin
        turning    <= 1'b1;
        turns_left <= incoming_bank_of(prep_write_bank);
      end else if (turned) begin
        turning <= 1'b0;
      end else if (turning) begin
        turns_left <= turns_left - 4'd1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      slot_valid[p] = meta_ring[p].valid;
      slot_burst[p] = meta_ring[p].burst;
    end
  end

  // ==========================================================================
  // Exponents and alignment
  // ==========================================================================

  logic [7:0][2:0] prep_shift;
  logic [2:0]      max_exponent;
  logic [2:0]      largest;
  logic            shift_ready;
  logic            max_exponent_clk;
  logic            prep_shift_clk;

  // Largest exponent as the OR of thermometer codes, to keep it shallow
  logic [6:0] exponent_above;

  always_comb begin
    exponent_above = '0;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 7; k++) begin
        exponent_above[k] = exponent_above[k] | (meta_ring[p].valid & (meta_ring[p].exponent > 3'(k)));
      end
    end
    largest = 3'($countones(exponent_above));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_ready <= 1'b0;
      prepared    <= 1'b0;
    end else begin
      shift_ready <= turned;
      prepared    <= shift_ready;
    end
  end

  clock_gate u_max_exponent_gate (
    .clk         (clk),
    .enable      (turned),
    .test_enable (scan_en),
    .gated_clk   (max_exponent_clk)
  );

  always_ff @(posedge max_exponent_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_exponent <= '0;
    end else begin
      max_exponent <= largest;
    end
  end

  clock_gate u_prep_shift_gate (
    .clk         (clk),
    .enable      (shift_ready),
    .test_enable (scan_en),
    .gated_clk   (prep_shift_clk)
  );

  always_ff @(posedge prep_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_shift <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        prep_shift[p] <= max_exponent - meta_ring[p].exponent;
      end
    end
  end

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  logic [3:0]           run_write_bank;
  logic [1:0]           run_cell;
  logic [BANKS-1:0]     run_valid;
  logic [7:0][2:0]      run_shift;
  logic [PASS_BITS-1:0] pass;
  logic [2:0]           slot;
  logic [7:0]           element;
  logic [3:0]           read_bank;
  logic                 read_slot_valid;
  logic [8:0]           read_address;
  logic [8:0]           cell_base;
  logic                 run_load;
  logic                 run_clk;

  assign last_read = (pass == LAST_PASS) & (slot == 3'd7) & (element == LAST_ELEMENT);

  always_comb begin
    case (run_cell)
      2'd1:    cell_base = 9'(ELEMENTS);
      2'd2:    cell_base = 9'(2 * ELEMENTS);
      default: cell_base = 9'd0;
    endcase
  end

  assign read_address = cell_base + 9'(element);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_hit[b] = reading & read_slot_valid & (read_bank == 4'(b));
    end
  end

  assign run_load = read_start & prepare_held & ~reading & ~lost;

  // The bank of the slot is registered ahead, off the bank enable path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading         <= 1'b0;
      pass            <= '0;
      slot            <= '0;
      element         <= '0;
      read_bank       <= '0;
      read_slot_valid <= 1'b0;
    end else if (lost) begin
      reading <= 1'b0;
    end else if (run_load) begin
      reading         <= 1'b1;
      pass            <= '0;
      slot            <= '0;
      element         <= '0;
      read_bank       <= slot_bank(prep_write_bank, 3'd0);
      read_slot_valid <= bank_bit(prep_valid, slot_bank(prep_write_bank, 3'd0));
    end else if (reading) begin
      if (element != LAST_ELEMENT) begin
        element <= element + 8'd1;
      end else begin
        element         <= '0;
        slot            <= slot + 3'd1;
        read_bank       <= slot_bank(run_write_bank, slot + 3'd1);
        read_slot_valid <= bank_bit(run_valid, slot_bank(run_write_bank, slot + 3'd1));
        if (slot == 3'd7) begin
          pass <= pass + PASS_BITS'(1);
        end
        if (last_read) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Running step's copy of the snapshot
  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_load),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_write_bank <= 4'(BANKS - 1);
      run_cell       <= '0;
      run_valid      <= '0;
      run_shift      <= '0;
    end else begin
      run_write_bank <= prep_write_bank;
      run_cell       <= prep_cell;
      run_valid      <= prep_valid;
      run_shift      <= prep_shift;
    end
  end

  // ==========================================================================
  // Bank input registers
  // ==========================================================================

  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_write;
  logic [8:0]             bank_address [BANKS];
  logic [31:0]            bank_data [BANKS];
  logic [BANKS-1:0]       elem_hit;
  logic [BANKS-1:0]       rewrite_hit;
  logic [BANKS-1:0]       bank_address_load;
  logic [BANKS-1:0]       bank_write_load;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      elem_hit[b]    = elem_write & (elem_bank == 4'(b));
      rewrite_hit[b] = rewrite_enable & (rewrite_bank == 4'(b));
    end
  end

  assign bank_address_load = elem_hit | rewrite_hit | meta_hit | read_hit;
  assign bank_write_load   = elem_hit | (rewrite_hit & {BANKS{rewrite_write}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= bank_address_load;
      bank_write  <= bank_write_load;
    end
  end

  // Addresses load with the next bank enable, write data with the next write
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank_input
    logic        bank_address_clk;
    logic        bank_data_clk;
    logic [8:0]  address;
    logic [31:0] data;

    clock_gate u_bank_address_gate (
      .clk         (clk),
      .enable      (bank_address_load[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_address_clk)
    );

    always_ff @(posedge bank_address_clk) begin
      if (elem_hit[b]) begin
        address <= elem_address;
      end else if (rewrite_hit[b]) begin
        address <= rewrite_address;
      end else if (meta_hit[b]) begin
        address <= meta_address;
      end else begin
        address <= read_address;
      end
    end

    assign bank_address[b] = address;

    // Write data holds its last write, which the macro ignores on a read
    clock_gate u_bank_data_gate (
      .clk         (clk),
      .enable      (bank_write_load[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_data_clk)
    );

    always_ff @(posedge bank_data_clk) begin
      data <= elem_hit[b] ? elem_data : rewrite_data;
    end

    assign bank_data[b] = data;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    sram_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en  (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_data[b]),
      .read_data  (read_data[b])
    );
  end

  // ==========================================================================
  // Rewrite read path
  // ==========================================================================

  // The rewrite bank stays fixed for the whole rewrite
  logic [31:0] rewrite_pick;

  always_comb begin
    rewrite_pick = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (rewrite_bank == 4'(b)) begin
        rewrite_pick = read_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    rewrite_read_data <= rewrite_pick;
  end

  // ==========================================================================
  // Issue and stream
  // ==========================================================================

  logic [1:0]             stage_valid;
  logic [2:0]             stage_live;
  logic [2:0][BANKS-1:0]  stage_select;
  logic [2:0][2:0]        stage_shift;
  logic [11:0]            mux_i;
  logic [11:0]            mux_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      issue_slot       <= '0;
      issue_element    <= '0;
      issue_pass_first <= 1'b0;
      issue_pass_last  <= 1'b0;
      issue_step_last  <= 1'b0;
      stage_valid      <= '0;
      stream_valid     <= 1'b0;
    end else begin
      issue_valid      <= reading & ~lost;
      issue_slot       <= slot;
      issue_element    <= element;
      issue_pass_first <= reading & (slot == 3'd0) & (element == 8'd0);
      issue_pass_last  <= reading & (slot == 3'd7) & (element == LAST_ELEMENT);
      issue_step_last  <= reading & last_read;
      if (lost) begin
        stage_valid  <= '0;
        stream_valid <= 1'b0;
      end else begin
        stage_valid  <= {stage_valid[0], issue_valid};
        stream_valid <= stage_valid[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_live[0]   <= read_slot_valid;
    stage_live[1]   <= stage_live[0];
    stage_live[2]   <= stage_live[1];
    stage_shift[0]  <= run_shift[slot];
    stage_shift[1]  <= stage_shift[0];
    stage_shift[2]  <= stage_shift[1];
    stage_select[0] <= read_hit;
    stage_select[1] <= stage_select[0];
    stage_select[2] <= stage_select[1];
  end

  // Nine-way mux on one-hot selects
  always_comb begin
    mux_i = '0;
    mux_q = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (stage_select[2][b]) begin
        mux_i = mux_i | read_data[b][23:12];
        mux_q = mux_q | read_data[b][11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_live[2]) begin
      stream_i <= $signed(mux_i) >>> stage_shift[2];
      stream_q <= $signed(mux_q) >>> stage_shift[2];
    end else begin
      stream_i <= '0;
      stream_q <= '0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      assert (!rst_n || ($countones({elem_hit[b], rewrite_hit[b], meta_hit[b], read_hit[b]}) <= 1))
        else $error("bank_array: two requests on bank %0d", b);
    end
  end

  // Inputs from other units hold random values until the reset's first edge
  always_ff @(posedge clk) begin
    if (rst_n && read_start) begin
      assert (!reading)
        else $error("bank_array: read_start during a step");
    end
    if (rst_n && prepare) begin
      assert (!collecting && !turning && !shift_ready)
        else $error("bank_array: prepare before the last one was answered");
    end
  end

endmodule
