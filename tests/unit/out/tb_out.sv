// ============================================================================
// tb_out.sv : unit testbench of the output unit
// ============================================================================
module tb_out;

  parameter int CHANNELS = 8;

  localparam realtime CLK_PERIOD = 8.51ns;
  localparam int      DEPTH      = 1 << 17;

  // ==========================================================================
  // Clock, reset and vectors
  // ==========================================================================
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;

  logic [15:0] drain_mem  [DEPTH];
  logic [35:0] expect_mem [DEPTH];
  logic [31:0] counts     [2];
  int          drain_count;
  int          expect_count;
  int unsigned seed = 1;
  string       folder = "build/regsout/out/vectors_8";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", folder));
    void'($urandom(seed));
    $readmemh({folder, "/counts.hex"}, counts);
    drain_count  = int'(counts[0]);
    expect_count = int'(counts[1]);
    $readmemh({folder, "/drain.hex"}, drain_mem, 0, drain_count - 1);
    $readmemh({folder, "/expect.hex"}, expect_mem, 0, expect_count - 1);
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic        dr_valid = 1'b0;
  logic        dr_ready;
  logic [8:0]  dr_bits = '0;
  logic        dr_first = 1'b0;
  logic        dr_last = 1'b0;
  logic [2:0]  dr_chan = '0;
  logic        dr_pkt_last = 1'b0;
  logic        dr_drop = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [31:0] m_axis_tdata;
  logic [2:0]  m_axis_tuser;
  logic        m_axis_tlast;

  // CTRL.ENABLE, which also gates the decoder's clock
  logic unit_enable = 1'b1;

  jiuhua_out #(.CHANNELS(CHANNELS)) dut (.clk_en(unit_enable), .*);

  // ==========================================================================
  // Checking
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL at %0.1f ns: %s", $realtime / 1ns, what);
      end
    end
  endfunction

  // ==========================================================================
  // Drain stream with random gaps
  // ==========================================================================
  // Both sides drive and sample at the falling edge, where every unit output
  // is steady, and a handshake seen there happens at the next rising edge.
  // The decoder's outputs change, and a beat passes, only at an edge at which
  // its gated clock ticks, which is where unit_enable was high before it.
  int drain_index = 0;
  int gap_percent = 30;
  int enable_percent = 100;
  int disabled_cycles = 0;
  bit drain_taken = 1'b0;
  bit decoder_ticked = 1'b1;

  task automatic present(input int index);
    logic [15:0] word;
    word        = drain_mem[index];
    dr_bits     = word[8:0];
    dr_chan     = word[11:9];
    dr_last     = word[12];
    dr_first    = word[13];
    dr_drop     = word[14];
    dr_pkt_last = word[15];
  endtask

  always @(negedge clk) begin
    if (drain_taken) begin
      drain_index++;
    end
    if (!rst_n) begin
      dr_valid = 1'b0;
    end else if (decoder_ticked && (!dr_valid || drain_taken)) begin
      dr_valid = drain_index < drain_count && $urandom_range(0, 99) >= gap_percent;
      if (dr_valid) begin
        present(drain_index);
      end
    end

    // CTRL.ENABLE cleared for 1 to 40 cycles at random
    if (disabled_cycles > 0) begin
      disabled_cycles--;
      unit_enable = 1'b0;
    end else if (drain_index < drain_count && $urandom_range(0, 99) >= enable_percent) begin
      disabled_cycles = $urandom_range(0, 39);
      unit_enable = 1'b0;
    end else begin
      unit_enable = 1'b1;
    end

    decoder_ticked = unit_enable;
    drain_taken = dr_valid && dr_ready && rst_n && unit_enable;
  end

  // ==========================================================================
  // MAC side: ready pattern and beat checks
  // ==========================================================================
  int expect_index = 0;
  int ready_percent = 70;
  int stall_cycles = 0;
  logic [35:0] held_beat;
  bit held = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      check(m_axis_tvalid == 1'b0, "m_axis_tvalid high in reset");
    end

    // A beat offered and not taken stays unchanged
    if (held) begin
      check(m_axis_tvalid && {m_axis_tlast, m_axis_tuser, m_axis_tdata} == held_beat,
            "beat changed while m_axis_tready was low");
    end

    if (stall_cycles > 0) begin
      stall_cycles--;
      m_axis_tready = 1'b0;
    end else if ($urandom_range(0, 999) == 0) begin
      stall_cycles = $urandom_range(50, 400);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = $urandom_range(0, 99) < ready_percent;
    end

    held = m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (m_axis_tvalid && m_axis_tready) begin
      if (expect_index < expect_count) begin
        check({m_axis_tlast, m_axis_tuser, m_axis_tdata} === expect_mem[expect_index],
              $sformatf("beat %0d is %h, model %h", expect_index,
                        {m_axis_tlast, m_axis_tuser, m_axis_tdata}, expect_mem[expect_index]));
      end else begin
        check(1'b0, "beat beyond the model's stream");
      end
      expect_index++;
    end
  end

  // ==========================================================================
  // Store reads that meet a packet end
  // ==========================================================================
  // A codeword's first beat reads its channel's store in the cycle in which
  // the previous packet's last beat is taken, or in the cycle after, while
  // the store clear is still pending. Both must see an empty store.
  int reads_at_end = 0;
  int reads_at_clear = 0;

  always @(negedge clk) begin
    if (rst_n && dr_valid && dr_first && drain_taken) begin
      if (dut.take && dut.in_last && dut.in_pkt_last && dut.in_chan == dr_chan) begin
        reads_at_end++;
      end
      if (dut.store_pending && dut.store_clear && dut.work_chan == dr_chan) begin
        reads_at_clear++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // Random start state, held in reset for the minimum length
    #0.1ns;
    rst_n = 1'b0;
    #(100ns + real'($urandom_range(0, 2000)) * 0.01ns);
    rst_n = 1'b1;

    // Phases: random ready, ready always high, sparse ready, then each
    // with CTRL.ENABLE cleared at random
    wait (drain_index >= drain_count / 6);
    ready_percent = 100;
    gap_percent = 0;
    wait (drain_index >= 2 * drain_count / 6);
    ready_percent = 20;
    gap_percent = 50;
    wait (drain_index >= 3 * drain_count / 6);
    ready_percent = 70;
    gap_percent = 30;
    enable_percent = 97;
    wait (drain_index >= 4 * drain_count / 6);
    ready_percent = 100;
    gap_percent = 0;
    wait (drain_index >= 5 * drain_count / 6);
    ready_percent = 20;
    gap_percent = 50;

    wait (drain_index >= drain_count && expect_index >= expect_count);
    repeat (100) @(posedge clk);
    check(expect_index == expect_count, $sformatf("%0d beats sent, model %0d", expect_index, expect_count));
    check(dr_valid == 1'b0 && m_axis_tvalid == 1'b0, "unit idle at the end");
    check(reads_at_end > 0 && reads_at_clear > 0,
          $sformatf("store reads at a packet end %0d, during its clear %0d", reads_at_end, reads_at_clear));
    $display("out: %0d drain beats, %0d AXI4-Stream beats compared", drain_count, expect_count);
    $display("out: store reads at a packet end %0d, during its clear %0d", reads_at_end, reads_at_clear);
    $display("out: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "output unit testbench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("out: timed out at drain beat %0d of %0d, AXI4-Stream beat %0d of %0d",
             drain_index, drain_count, expect_index, expect_count);
    $fatal(1, "output unit testbench timed out");
  end

endmodule
