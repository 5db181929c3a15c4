// ============================================================================
// scan_capture_tb.sv - one capture through the clock gates of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_capture_tb;

  `include "scan_capture_cells.svh"

  localparam real PERIOD_NS = 40.0;
  localparam real HALF_NS   = PERIOD_NS / 2.0;
  localparam int  REPORTED  = 20;

  // ==========================================================================
  // Design in scan mode
  // ==========================================================================

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               fft_tready;
  wire  [63:0]       res_tdata;
  wire               res_tvalid;
  wire  [7:0]        ring_out_data;
  wire               ring_out_valid;

  sync_refiner dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fft_tdata      (32'd0),
    .fft_tvalid     (1'b0),
    .fft_tlast      (1'b0),
    .fft_tuser      (16'd0),
    .fft_tready     (fft_tready),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tready     (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ring_clk pulses with clk in capture as well as in shift, as the tester
  // does, so that the ring domain's gates are captured too. Crossings have
  // no hold bound in shift mode, so on silicon a synchronizer's first stage
  // may take either value there; this zero-delay run takes the old one.
  task automatic pulse ();
    clk      = 1'b1;
    ring_clk = 1'b1;
    #(HALF_NS);
    clk      = 1'b0;
    ring_clk = 1'b0;
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  function automatic logic [63:0] next_word (logic [63:0] word);
    word ^= word << 13;
    word ^= word >> 7;
    word ^= word << 17;
    return word;
  endfunction

  // Bit of each chain shifted in at each load cycle
  logic load [CHAINS][LONGEST];

  task automatic make_pattern (int seed);
    logic [63:0] word;
    for (int chain = 0; chain < CHAINS; chain++) begin
      word = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 32) ^ (64'(chain + 1) * 64'hbf58_476d_1ce4_e5b9);
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        word = next_word(word);
        load[chain][cycle] = word[63];
      end
    end
  endtask

  // ==========================================================================
  // Expected values
  // ==========================================================================

  // Enable of a gate together with those of the gates above it
  function automatic void resolve_gates (input logic enable [GATES], output logic effective [GATES]);
    for (int gate = 0; gate < GATES; gate++)
      effective[gate] = GATE_PARENT[gate] < 0 ? enable[gate] : effective[GATE_PARENT[gate]] & enable[gate];
  endfunction

  // A gate that is open takes D and a closed one keeps Q. With the enable
  // unknown the result is known only where D and Q agree.
  function automatic logic captured_bit (logic enable, logic held, logic data);
    if (enable === 1'b1)
      return data;
    if (enable === 1'b0)
      return held;
    return (data === held) ? held : 1'bx;
  endfunction

  // ==========================================================================
  // Load, capture and unload
  // ==========================================================================

  logic        enable [GATES];
  logic        effective [GATES];
  logic        held [CELLS];
  logic        data [CELLS];
  logic        expected [CELLS];
  logic        inversion [CELLS];
  int unsigned gate_cells [GATES];
  int unsigned gate_differing [GATES];

  int unsigned load_errors = 0;
  int unsigned compared = 0;
  int unsigned wrong = 0;
  int unsigned unknown = 0;
  int unsigned masked = 0;
  int unsigned closed_gates = 0;
  int unsigned open_gates = 0;
  int unsigned unknown_gates = 0;
  int unsigned observed_gates = 0;
  int unsigned closed_cells = 0;
  int unsigned decided_cells = 0;
  int unsigned ungated_cells = 0;

  initial begin
    int seed;
    bit passed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    make_pattern(seed);

    // Load, the last bit of each chain shifted in first
    scan_en = 1'b1;
    #(HALF_NS);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = load[chain][cycle];
      #(HALF_NS);
      pulse();
    end
    scan_in = '0;

    // Scan enable falls 15 ns ahead of the capture edge. The gates' latches
    // are open while the clock is low, so each gate then follows its GATE.
    #(HALF_NS / 4.0);
    scan_en = 1'b0;
    #(HALF_NS / 2.0);
    sample_gates(enable);
    sample_cells(held, data);
    resolve_gates(enable, effective);

    // Loaded bits against the pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic parity;
      parity = 1'b0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int index;
        logic bit_loaded;
        index = CHAIN_FIRST[chain] + position;
        parity ^= SCAN_INPUT_INVERTS[index];
        bit_loaded = load[chain][LONGEST - 1 - position] ^ parity;
        if (held[index] !== bit_loaded) begin
          load_errors++;
          if (load_errors <= REPORTED)
            $error("load: %s holds %b, shifted in %b", CELL_NAME[index], held[index], bit_loaded);
        end
      end
    end

    // Expected capture
    foreach (gate_cells[gate]) begin
      gate_cells[gate] = 0;
      gate_differing[gate] = 0;
    end
    for (int index = 0; index < CELLS; index++) begin
      int gate;
      logic cell_enable;
      bit differs;
      gate = CELL_GATE[index];
      cell_enable = gate < 0 ? 1'b1 : effective[gate];
      expected[index] = captured_bit(cell_enable, held[index], data[index]);
      differs = !$isunknown(data[index]) && data[index] !== held[index];
      if (gate < 0) begin
        ungated_cells++;
      end else begin
        gate_cells[gate]++;
        gate_differing[gate] += differs;
      end
      if (cell_enable === 1'b0) begin
        closed_cells++;
        decided_cells += differs;
      end
    end

    // Gates. A gate's own enable is observed where the gates above it are
    // open and a cell behind it has D against Q.
    for (int gate = 0; gate < GATES; gate++) begin
      string state;
      logic above;
      bit observed;
      case (effective[gate])
        1'b0: begin state = "closed "; closed_gates++; end
        1'b1: begin state = "open   "; open_gates++; end
        default: begin state = "unknown"; unknown_gates++; end
      endcase
      above = GATE_PARENT[gate] < 0 ? 1'b1 : effective[GATE_PARENT[gate]];
      observed = above === 1'b1 && !$isunknown(enable[gate]) && gate_differing[gate] > 0;
      observed_gates += observed;
      $display("gate %s GATE %b, above %b, %4d cells, %4d with D against Q%s: %s", state, enable[gate], above,
               gate_cells[gate], gate_differing[gate], observed ? ", observed" : "", GATE_NAME[gate]);
    end

    // Capture
    #(HALF_NS / 4.0);
    pulse();

    // Unload, with the inversions of the cells still ahead of each bit
    #(HALF_NS / 4.0);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic parity;
      parity = OUTPUT_INVERTS[chain];
      for (int position = CHAIN_LENGTH[chain] - 1; position >= 0; position--) begin
        inversion[CHAIN_FIRST[chain] + position] = parity;
        parity ^= SCAN_INPUT_INVERTS[CHAIN_FIRST[chain] + position];
      end
    end
    #(HALF_NS / 2.0);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected_out;
        if (cycle >= CHAIN_LENGTH[chain])
          continue;
        index = CHAIN_FIRST[chain] + CHAIN_LENGTH[chain] - 1 - cycle;
        expected_out = expected[index] ^ inversion[index];
        // An SRAM read register behind an open gate takes the macro's unknown
        // output, so its bit is left out, as a tester masks it
        if ($isunknown(expected_out) && LOADS_MEMORY[index] && $isunknown(data[index])) begin
          masked++;
        end else if ($isunknown(expected_out)) begin
          unknown++;
          if (unknown <= REPORTED)
            $error("unknown: %s, D %b, Q %b", CELL_NAME[index], data[index], held[index]);
        end else begin
          compared++;
          if (scan_out[chain] !== expected_out) begin
            wrong++;
            if (wrong <= REPORTED)
              $error("capture: %s gave %b, expected %b (enable %b, D %b, Q %b, gate %s)", CELL_NAME[index],
                     scan_out[chain] ^ inversion[index], expected[index],
                     CELL_GATE[index] < 0 ? 1'b1 : effective[CELL_GATE[index]], data[index], held[index],
                     CELL_GATE[index] < 0 ? "none" : GATE_NAME[CELL_GATE[index]]);
          end
        end
      end
      #(HALF_NS / 4.0);
      pulse();
      #(HALF_NS * 3.0 / 4.0);
    end

    // Result
    passed = load_errors == 0 && wrong == 0 && unknown == 0 && unknown_gates == 0
             && closed_gates > 0 && open_gates > 0 && decided_cells > 0;
    $display("%s%s",
             $sformatf("gates %0d closed, %0d open, %0d unknown, %0d observed; cells %0d behind closed gates, %0d with D against Q, ",
                       closed_gates, open_gates, unknown_gates, observed_gates, closed_cells, decided_cells),
             $sformatf("%0d ungated; bits %0d compared, %0d wrong, %0d unknown, %0d masked, %0d wrongly loaded",
                       ungated_cells, compared, wrong, unknown, masked, load_errors));
    if (closed_gates == 0)
      $error("no gate was closed in the capture");
    if (open_gates == 0)
      $error("no gate was open in the capture");
    if (decided_cells == 0)
      $error("no cell behind a closed gate had D against Q");
    if (unknown_gates > 0)
      $error("%0d gates had an unknown enable", unknown_gates);
    if (passed)
      $display("SCAN CAPTURE PASS");
    else
      $display("SCAN CAPTURE FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 10000.0);
    $error("watchdog: the capture did not end");
    $finish;
  end

endmodule
