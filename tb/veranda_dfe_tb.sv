// -----------------------------------------------------------------------------
// veranda_dfe_tb.sv : self-checking testbench of veranda_dfe
// -----------------------------------------------------------------------------
`timescale 1ps / 1ps

module veranda_dfe_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam int LANES          = 8;
  localparam int MAX_CYCLES     = 1 << 17;
  localparam int MAX_OPS        = 1 << 12;
  localparam int HCLK_PS        = 2500;
  localparam int HCLK_START_PS  = 1100;
  localparam int RESET_CYCLES   = 64;
  localparam int CORE_RESET     = 44;
  localparam int FABRIC_RESET   = 16;
  localparam int ERR_LATENCY    = 10;
  localparam int FEC_LATENCY    = 76;
  localparam int FEC_LIMIT      = 80;
  localparam int RELEASE_LAG    = 4;
  localparam int SETTLE_CYCLES  = 100;
  localparam int TRANSFER_LIMIT = 2000;
  localparam int TRAFFIC_LIMIT  = 64;
  localparam int REPORT_LIMIT   = 12;
  localparam int MESSAGE_LIMIT  = 40;
  localparam int SKEW_PS        = 10;

  localparam logic [11:0] ERASE_ADDR     = 12'h800;
  localparam logic [11:0] LANEERASE_ADDR = 12'h820;
  localparam logic [11:0] STATUS_ADDR    = 12'hC00;

  localparam logic [1:0]  IDLE   = 2'b00;
  localparam logic [1:0]  BUSY   = 2'b01;
  localparam logic [1:0]  NONSEQ = 2'b10;
  localparam logic [1:0]  SEQ    = 2'b11;
  localparam logic [2:0]  WORD   = 3'b010;
  localparam logic [31:0] JUNK   = 32'hDEAD_BEEF;
  localparam logic [31:0] ONES   = 32'hFFFF_FFFF;

  localparam logic [11:0] UNMAPPED [10] = '{12'h824, 12'h828, 12'h8FC, 12'hA00, 12'hA08,
                                            12'hBFC, 12'hC04, 12'hC08, 12'hE00, 12'hFFC};

  localparam logic [15:0] TAP1_RESET = 16'h0000;
  localparam logic [15:0] LVL7_RESET = 16'h3800;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic         rx_clk;
  logic         rx_rst_n;
  logic         hclk;
  logic         hresetn;
  logic [511:0] ffe_sample;
  logic         ffe_valid;
  logic [63:0]  ffe_err_sign;
  logic         ffe_err_valid;
  logic [239:0] fec_symbol;
  logic [23:0]  fec_erase;
  logic [23:0]  fec_valid;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic         hready;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_en;
  logic         test_mode;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  veranda_dfe dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ffe_sample    (ffe_sample),
    .ffe_valid     (ffe_valid),
    .ffe_err_sign  (ffe_err_sign),
    .ffe_err_valid (ffe_err_valid),
    .fec_symbol    (fec_symbol),
    .fec_erase     (fec_erase),
    .fec_valid     (fec_valid),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================
  string   test_name;
  string   case_folder;
  real     period_ns;
  int      rx_period_ps;
  int      rx_high_ps;
  int      rx_low_ps;

  int      errors;
  int      messages;
  int      mismatch_cycles;
  int      mismatch_lines;
  int      float_taps;
  int      tally [string];
  longint  watchdog_ps;

  int      cycle;
  realtime cycle_time;
  realtime hclk_edge_time;
  logic    vector_mode;
  logic    quiet_mode;
  logic    monitor_on;

  // Replay data
  logic [31:0]  meta     [0:1];
  logic [512:0] stimulus     [0:MAX_CYCLES-1];
  logic [352:0] expected [0:MAX_CYCLES-1];
  logic [83:0]  ops      [0:MAX_OPS-1];
  int           cycles;
  int           op_count;
  int           gap_end  [0:MAX_CYCLES];
  logic         reset_low  [0:MAX_CYCLES-1];
  int           symbols_at [0:MAX_CYCLES-1];
  logic         ops_done;
  logic         cycles_done;
  logic         core_held;
  logic         fabric_held;
  int           core_last;
  int           fabric_edges;
  string        file_names [4] = '{"meta.hex", "stim.hex", "expect.hex", "ops.hex"};

  // FEC latency tracking
  typedef struct {
    int deadline;
    int need;
    int word;
  } due_t;

  due_t dues [$];
  int   fec_seen  [LANES];
  int   fec_base  [LANES];
  int   fec_issued;
  int   fec_rest;

  // AHB master
  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_ABORTED} resp_t;

  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] wdata;
    int          other_waits;
    resp_t       resp;
    logic [31:0] rdata;
    int          waits;
    realtime     accepted;
    realtime     finished;
  } beat_t;

  beat_t   beats [$];
  logic    master_busy;
  logic    master_started;
  logic    other_active;
  logic    other_ready;

  assign hready = other_active ? other_ready : hreadyout;

  // Idle levels
  initial begin
    rx_clk          = 1'b0;
    hclk            = 1'b0;
    rx_rst_n        = 1'b0;
    hresetn         = 1'b0;
    ffe_sample      = '0;
    ffe_valid       = 1'b0;
    hsel            = 1'b0;
    haddr           = '0;
    htrans          = IDLE;
    hwrite          = 1'b0;
    hsize           = WORD;
    hwdata          = '0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    other_active    = 1'b0;
    other_ready     = 1'b1;
    errors          = 0;
    float_taps      = 0;
    messages        = 0;
    mismatch_cycles = 0;
    mismatch_lines  = 0;
    cycle           = -1;
    cycle_time      = 0;
    hclk_edge_time  = 0;
    vector_mode     = 1'b0;
    quiet_mode      = 1'b0;
    monitor_on      = 1'b0;
    master_busy     = 1'b0;
    master_started  = 1'b0;
    ops_done        = 1'b0;
    cycles_done     = 1'b0;
    core_held       = 1'b0;
    fabric_held     = 1'b0;
    watchdog_ps     = 64'd5_000_000_000;
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    period_ns = 0.903;
    void'($value$plusargs("period_ns=%f", period_ns));
    rx_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    rx_high_ps   = rx_period_ps / 2;
    rx_low_ps    = rx_period_ps - rx_high_ps;
    forever begin
      #(rx_low_ps)  rx_clk = 1'b1;
      #(rx_high_ps) rx_clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_START_PS);
    forever begin
      hclk = 1'b1;
      #(HCLK_PS / 2) hclk = 1'b0;
      #(HCLK_PS / 2);
    end
  end

  always @(posedge hclk) hclk_edge_time = $realtime;

  // Watchdog
  initial begin
    forever begin
      #(1_000_000);
      if ($time > watchdog_ps) abort_run($sformatf("watchdog expired at %0t ps", $time));
    end
  end

  // ===========================================================================
  // Reporting
  // ===========================================================================
  function automatic void fail(string message);
    errors++;
    if (messages < MESSAGE_LIMIT) begin
      $display("ERROR at %0t ps: %s", $time, message);
      messages++;
    end
  endfunction

  // The simulator lets the calling process run on after $finish until it
  // waits, so the task waits at once
  task automatic abort_run(string message);
    $display("ERROR at %0t ps: %s", $time, message);
    $display("BENCH FAIL");
    $finish;
    #1;
  endtask

  function automatic void count_outcome(string outcome);
    if (tally.exists(outcome)) tally[outcome]++;
    else tally[outcome] = 1;
  endfunction

  task automatic end_run();
    foreach (tally[outcome]) $display("%s: %-48s %0d", test_name, outcome, tally[outcome]);
    if (errors == 0) begin
      $display("%s: passed at %0t ps", test_name, $time);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors, %0d mismatching cycles", test_name, errors, mismatch_cycles);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic power_on_reset();
    rx_rst_n = 1'b0;
    hresetn  = 1'b0;
    repeat (RESET_CYCLES) @(posedge rx_clk);
    @(posedge hclk);
    #(SKEW_PS) hresetn = 1'b1;
    @(posedge rx_clk);
    #(SKEW_PS) rx_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================
  function automatic beat_t make_beat(logic select, logic [1:0] trans, logic write,
                                      logic [2:0] size, logic [11:0] address, logic [31:0] wdata);
    beat_t beat;
    beat.select      = select;
    beat.trans       = trans;
    beat.write       = write;
    beat.size        = size;
    beat.address     = address;
    beat.wdata       = wdata;
    beat.other_waits = 0;
    beat.resp        = RESP_ABORTED;
    beat.rdata       = '0;
    beat.waits       = 0;
    beat.accepted    = 0;
    beat.finished    = 0;
    return beat;
  endfunction

  task automatic drive_address(int index);
    if (index < 0) begin
      hsel   = 1'b0;
      htrans = IDLE;
      haddr  = '0;
      hwrite = 1'b0;
      hsize  = WORD;
    end else begin
      hsel   = beats[index].select;
      htrans = beats[index].trans;
      haddr  = beats[index].address;
      hwrite = beats[index].write;
      hsize  = beats[index].size;
    end
  endtask

  // Inputs are driven SKEW_PS after the hclk edge, because a blocking
  // assignment at the edge reaches the flops of that same edge. A fabric
  // reset aborts the sequence, as it would in a real master.
  task automatic ahb_run(logic immediate);
    int   next_beat;
    int   data_beat;
    int   stall;
    int   other_left;
    logic ready;
    logic resp;
    logic in_reset;
    logic idle_fault;
    logic [31:0] rdata;

    next_beat   = 0;
    data_beat   = -1;
    stall       = 0;
    other_left  = 0;
    master_busy = 1'b1;
    if (!immediate) begin
      @(posedge hclk);
      #(SKEW_PS);
    end
    drive_address(0);
    master_started = 1'b1;

    forever begin
      @(posedge hclk);
      ready      = hready;
      resp       = hresp;
      rdata      = hrdata;
      in_reset   = !hresetn;
      idle_fault = other_active && (!hreadyout || hresp);
      #(SKEW_PS);

      if (in_reset) begin
        drive_address(-1);
        other_active = 1'b0;
        other_ready  = 1'b1;
        break;
      end

      // Slave idle while another slave holds the bus
      if (idle_fault) fail("slave not idle during another slave's data phase");

      if (ready) begin
        if (data_beat >= 0) begin
          beats[data_beat].resp     = resp ? RESP_ERROR : RESP_OKAY;
          beats[data_beat].rdata    = rdata;
          beats[data_beat].finished = $realtime;
        end
        data_beat = next_beat;
        if (data_beat < 0) begin
          other_active = 1'b0;
          other_ready  = 1'b1;
          break;
        end
        beats[data_beat].accepted = $realtime;
        hwdata = beats[data_beat].wdata;
        if (!beats[data_beat].select && beats[data_beat].trans[1]) begin
          other_left = beats[data_beat].other_waits;
          other_active = 1'b1;
          other_ready  = (other_left == 0);
        end else begin
          other_active = 1'b0;
          other_ready  = 1'b1;
        end
        next_beat = (data_beat + 1 < beats.size()) ? data_beat + 1 : -1;
        drive_address(next_beat);
        stall = 0;
      end else begin
        if (data_beat >= 0) beats[data_beat].waits++;
        if (other_active && other_left > 0) begin
          other_left--;
          other_ready = (other_left == 0);
        end
        stall++;
        if (stall > TRANSFER_LIMIT) abort_run($sformatf("AHB bus held for %0d hclk cycles", stall));
      end
    end

    master_started = 1'b0;
    master_busy    = 1'b0;
  endtask

  task automatic ahb_word(logic write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                          logic immediate, output resp_t resp, output logic [31:0] rdata,
                          output int waits);
    beats.delete();
    beats.push_back(make_beat(1'b1, NONSEQ, write, size, address, write ? data : JUNK));
    ahb_run(immediate);
    resp  = beats[0].resp;
    rdata = beats[0].rdata;
    waits = beats[0].waits;
  endtask

  function automatic string resp_name(resp_t resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "no response";
    endcase
  endfunction

  task automatic write_okay(logic [11:0] address, logic [31:0] data);
    resp_t resp;
    logic [31:0] rdata;
    int waits;
    ahb_word(1'b1, address, data, WORD, 1'b0, resp, rdata, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("write 0x%08h to 0x%03h answered %s", data, address, resp_name(resp)));
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] want, string what);
    resp_t resp;
    logic [31:0] rdata;
    int waits;
    ahb_word(1'b0, address, JUNK, WORD, 1'b0, resp, rdata, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: read of 0x%03h answered %s", what, address, resp_name(resp)));
    else if (rdata !== want)
      fail($sformatf("%s: read of 0x%03h returned 0x%08h, expected 0x%08h", what, address, rdata, want));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data);
    resp_t resp;
    int waits;
    ahb_word(1'b0, address, JUNK, WORD, 1'b0, resp, data, waits);
    if (resp != RESP_OKAY)
      fail($sformatf("read of 0x%03h answered %s", address, resp_name(resp)));
  endtask

  // Polls STATUS until the fabric side sees the core out of reset
  task automatic wait_core_visible();
    resp_t resp;
    logic [31:0] rdata;
    int waits;
    for (int tries = 0; tries < 200; tries++) begin
      ahb_word(1'b0, STATUS_ADDR, JUNK, WORD, 1'b0, resp, rdata, waits);
      if (resp == RESP_OKAY && !rdata[0]) return;
    end
    abort_run("STATUS never showed the core out of reset");
  endtask

  // ===========================================================================
  // AHB response monitor
  // ===========================================================================
  logic previous_hreadyout;
  logic previous_hresp;
  logic previous_hresetn;

  always @(posedge hclk) begin
    if (monitor_on) begin
      if (hresetn && previous_hresetn) begin
        if (previous_hresp && !previous_hreadyout && !(hresp && hreadyout))
          fail("ERROR response without its second cycle");
        if (hresp && hreadyout && !(previous_hresp && !previous_hreadyout))
          fail("ERROR response without its first cycle");
      end else if (!hresetn && !previous_hresetn) begin
        if (!hreadyout || hresp) fail("hreadyout low or hresp high during the fabric reset");
      end
    end
    previous_hreadyout = hreadyout;
    previous_hresp     = hresp;
    previous_hresetn   = hresetn;
  end

  // ===========================================================================
  // Cycle loop
  // ===========================================================================
  // Cycle i begins at the i-th rx_clk edge after the power-on reset, and its
  // outputs are compared half a cycle later
  task automatic run_cycles(int count);
    for (int i = 0; i < count; i++) begin
      @(posedge rx_clk);
      cycle      = i;
      cycle_time = $realtime;
      #(SKEW_PS);
      if (vector_mode) begin
        ffe_valid  = stimulus[i][512];
        ffe_sample = stimulus[i][511:0];
      end
      @(negedge rx_clk);
      if (vector_mode) begin
        reset_low[i] = !rx_rst_n;
        check_cycle(i);
      end else if (quiet_mode) begin
        check_quiet(i);
      end
    end
    #(SKEW_PS) ffe_valid = 1'b0;
  endtask

  // No traffic, so every rx_clk output stays 0
  function automatic void check_quiet(int i);
    if (ffe_err_valid || ffe_err_sign != '0 || fec_valid != '0 || fec_erase != '0 || fec_symbol != '0)
      fail($sformatf("cycle %0d: output not 0 without traffic", i));
  endfunction

  // ===========================================================================
  // Vector comparison
  // ===========================================================================
  function automatic void report_mismatch(int i, logic [352:0] want, logic [352:0] got);
    logic [9:0] want_symbol;
    logic [9:0] got_symbol;

    mismatch_cycles++;
    errors++;
    if (want[352] !== got[352] && mismatch_lines < REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d ffe_err_valid expected %b actual %b", i, want[352], got[352]);
      mismatch_lines++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (want[288 + 8*lane +: 8] !== got[288 + 8*lane +: 8] && mismatch_lines < REPORT_LIMIT) begin
        $display("MISMATCH cycle %0d ffe_err_sign lane %0d expected %02h actual %02h",
                 i, lane, want[288 + 8*lane +: 8], got[288 + 8*lane +: 8]);
        mismatch_lines++;
      end
      for (int slot = 0; slot < 3; slot++) begin
        if (want[264 + 3*lane + slot] !== got[264 + 3*lane + slot] && mismatch_lines < REPORT_LIMIT) begin
          $display("MISMATCH cycle %0d fec_valid lane %0d slot %0d expected %b actual %b",
                   i, lane, slot, want[264 + 3*lane + slot], got[264 + 3*lane + slot]);
          mismatch_lines++;
        end
        if (want[240 + 3*lane + slot] !== got[240 + 3*lane + slot] && mismatch_lines < REPORT_LIMIT) begin
          $display("MISMATCH cycle %0d fec_erase lane %0d slot %0d expected %b actual %b",
                   i, lane, slot, want[240 + 3*lane + slot], got[240 + 3*lane + slot]);
          mismatch_lines++;
        end
        want_symbol = want[30*lane + 10*slot +: 10];
        got_symbol  = got[30*lane + 10*slot +: 10];
        if (want_symbol !== got_symbol && mismatch_lines < REPORT_LIMIT) begin
          $display("MISMATCH cycle %0d fec_symbol lane %0d slot %0d expected %03h actual %03h",
                   i, lane, slot, want_symbol, got_symbol);
          mismatch_lines++;
        end
      end
    end
  endfunction

  // A core reset pin low anywhere from RELEASE_LAG cycles before first up to
  // last, so the internal release of reset_sync and the tile register is
  // covered as well.
  function automatic logic reset_near(int first, int last);
    for (int i = (first - RELEASE_LAG < 0 ? 0 : first - RELEASE_LAG); i <= last; i++)
      if (reset_low[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_cycle(int i);
    logic [352:0] got;
    got = {ffe_err_valid, ffe_err_sign, fec_valid, fec_erase, fec_symbol};
    if (got !== expected[i]) report_mismatch(i, expected[i], got);
    check_error_latency(i);
    check_fec_latency(i);
  endfunction

  // Error signs of the word at ffe_sample in cycle c appear in cycle c + 10
  function automatic void check_error_latency(int i);
    logic word_valid;
    word_valid = (i >= ERR_LATENCY) && stimulus[i - ERR_LATENCY][512];
    if (ffe_err_valid && !word_valid)
      fail($sformatf("cycle %0d: ffe_err_valid high, but the word of cycle %0d was not valid",
                     i, i - ERR_LATENCY));
    if (word_valid && !ffe_err_valid && !reset_near(i - ERR_LATENCY, i))
      fail($sformatf("cycle %0d: error signs of the valid word of cycle %0d missing",
                     i, i - ERR_LATENCY));
    if (!ffe_err_valid && ffe_err_sign != '0)
      fail($sformatf("cycle %0d: ffe_err_sign not 0 while ffe_err_valid is low", i));
  endfunction

  // The symbol that holds the last bit of a valid word must appear within 80
  // cycles. Boundaries follow the gearbox rules (24 bits per valid word, and
  // an invalid word flushes a partial symbol), the same in every lane.
  //
  // The 4-cycle floating-tap loop is not visible at the ports. The reflect
  // case covers it: a tap at position 32 reaches exactly four words back, and
  // a slower loop would decide differently there, which the bit-exact
  // comparison catches.
  function automatic void check_fec_latency(int i);
    int   count;
    int   bits;
    due_t due;

    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (fec_valid[3*lane + slot]) begin
          fec_seen[lane]++;
          count++;
        end else if (fec_erase[3*lane + slot] || fec_symbol[30*lane + 10*slot +: 10] != '0) begin
          fail($sformatf("cycle %0d: lane %0d slot %0d has no symbol but its bits are not 0",
                         i, lane, slot));
        end
      end
    end
    symbols_at[i] = count;

    while (dues.size() > 0 && dues[0].deadline <= i) begin
      due = dues.pop_front();
      for (int lane = 0; lane < LANES; lane++)
        if (fec_seen[lane] - fec_base[lane] < due.need)
          fail($sformatf("lane %0d: last bit of the word of cycle %0d not at the FEC port by cycle %0d",
                         lane, due.word, i));
    end

    if (reset_near(i, i)) begin
      dues.delete();
      for (int lane = 0; lane < LANES; lane++) fec_base[lane] = fec_seen[lane];
      fec_issued = 0;
      fec_rest   = 0;
    end else if (stimulus[i][512]) begin
      bits = fec_rest + 24;
      due.deadline = i + FEC_LIMIT;
      due.need     = fec_issued + (bits + 9) / 10;
      due.word     = i;
      dues.push_back(due);
      fec_issued += bits / 10;
      fec_rest    = bits % 10;
    end else if (fec_rest > 0) begin
      fec_issued++;
      fec_rest = 0;
    end
  endfunction

  // ===========================================================================
  // Vector replay
  // ===========================================================================
  // Values in a $readmemh file, so that a short file fails the run rather
  // than leaving zeros behind
  function automatic int count_values(string path);
    int    file;
    int    values;
    string line;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    values = 0;
    while ($fgets(line, file) > 0)
      if (line.len() > 0 && line[0] != "/" && line[0] != " " && line[0] != "\n") values++;
    $fclose(file);
    return values;
  endfunction

  task automatic load_case(string name);
    string folder;
    int    lines [4];

    folder = {case_folder, "/", name, "/"};
    foreach (meta[i]) meta[i] = '0;
    foreach (ops[i]) ops[i] = '0;
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i]     = '0;
      expected[i] = '0;
    end
    foreach (file_names[i]) begin
      lines[i] = count_values({folder, file_names[i]});
      if (lines[i] < 0) abort_run($sformatf("cannot open %s%s", folder, file_names[i]));
    end

    $readmemh({folder, "meta.hex"}, meta);
    cycles   = int'(meta[0]);
    op_count = int'(meta[1]);
    if (cycles < RESET_CYCLES || cycles > MAX_CYCLES)
      abort_run($sformatf("%s: %0d cycles, the bench takes %0d to %0d", name, cycles, RESET_CYCLES, MAX_CYCLES));
    if (op_count > MAX_OPS)
      abort_run($sformatf("%s: %0d operations, the bench takes at most %0d", name, op_count, MAX_OPS));
    if (lines[0] != 2 || lines[1] != cycles || lines[2] != cycles || lines[3] != op_count)
      abort_run($sformatf("%s: files hold %0d, %0d, %0d and %0d values, meta.hex asks for 2, %0d, %0d and %0d",
                          name, lines[0], lines[1], lines[2], lines[3], cycles, cycles, op_count));

    $readmemh({folder, "stim.hex"}, stimulus, 0, cycles - 1);
    $readmemh({folder, "expect.hex"}, expected, 0, cycles - 1);
    if (op_count > 0) $readmemh({folder, "ops.hex"}, ops, 0, op_count - 1);

    gap_end[cycles] = cycles;
    for (int i = cycles - 1; i >= 0; i--) gap_end[i] = stimulus[i][512] ? i : gap_end[i + 1];
    $display("%s: %0d cycles, %0d operations", name, cycles, op_count);
  endtask

  task automatic wait_cycle_start(int first);
    int target;
    target = first;
    if (cycle >= target && $realtime != cycle_time) target = cycle + 1;
    wait (cycle >= target);
  endtask

  task automatic run_ops();
    logic [31:0] start;
    logic [3:0]  kind;
    logic [3:0]  want;
    logic [11:0] address;
    logic [31:0] data;
    resp_t       resp;
    logic [31:0] rdata;
    int          waits;
    logic        first;

    for (int n = 0; n < op_count; n++) begin
      {start, kind, want, address, data} = ops[n];
      if (int'(start) >= cycles) abort_run($sformatf("operation %0d at cycle %0d, after the end", n, start));

      case (kind)
        // A write in traffic lands at an edge fixed by its start, so it must
        // start on time
        4'd1, 4'd2, 4'd5: begin
          if (want > 4'd1) abort_run($sformatf("operation %0d: response code %0d", n, want));
          if (kind == 4'd5 && cycle >= int'(start))
            fail($sformatf("operation %0d: started late, in cycle %0d instead of %0d", n, cycle, start));
          wait (cycle >= int'(start));
          first = core_held || fabric_held;
          wait (!core_held && !fabric_held);
          if (first) count_outcome("first access after a reset");
          ahb_word(kind != 4'd2, address, data, WORD, first, resp, rdata, waits);

          // The data of a read is hrdata at the end of its response, which an
          // ERROR leaves at the value of the last read
          if (resp != (want[0] ? RESP_ERROR : RESP_OKAY))
            fail($sformatf("operation %0d (%s 0x%03h): answered %s, expected %s", n,
                           kind != 4'd2 ? "write" : "read", address, resp_name(resp),
                           want[0] ? "ERROR" : "OKAY"));
          else if (kind == 4'd2 && rdata !== data)
            fail($sformatf("operation %0d: read of 0x%03h %s with hrdata 0x%08h, expected 0x%08h",
                           n, address, resp_name(resp), rdata, data));
          if (kind == 4'd5) begin
            if (cycle >= int'(start) + TRAFFIC_LIMIT)
              fail($sformatf("operation %0d: write in traffic finished in cycle %0d, %0d or more cycles after it started",
                             n, cycle, TRAFFIC_LIMIT));
          end else if (cycle >= gap_end[start]) begin
            fail($sformatf("operation %0d: finished in cycle %0d, after its gap ended in cycle %0d",
                           n, cycle, gap_end[start]));
          end
        end

        // Resets are held by processes of their own, so that both can be
        // held together
        4'd3: begin
          if (core_held) abort_run($sformatf("operation %0d: core reset already held", n));
          wait_cycle_start(int'(start));
          core_last = cycle + int'(data);
          #(SKEW_PS) rx_rst_n = 1'b0;
          core_held = 1'b1;
        end

        4'd4: begin
          if (fabric_held) abort_run($sformatf("operation %0d: fabric reset already held", n));
          wait (cycle >= int'(start));
          if (hclk_edge_time != $realtime) @(posedge hclk);
          fabric_edges = int'(data);
          #(SKEW_PS) hresetn = 1'b0;
          fabric_held = 1'b1;
        end

        default: abort_run($sformatf("operation %0d: unknown kind %0d", n, kind));
      endcase
    end
    wait (!core_held && !fabric_held);
    ops_done = 1'b1;
  endtask

  // Reset release
  initial begin
    forever begin
      wait (core_held);
      wait (cycle >= core_last);
      #(SKEW_PS) rx_rst_n = 1'b1;
      core_held = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (fabric_held);
      repeat (fabric_edges) @(posedge hclk);
      #(SKEW_PS) hresetn = 1'b1;
      fabric_held = 1'b0;
    end
  end

  // The window starts FEC_LIMIT cycles into the longest stretch of traffic
  // and ends with the last symbol that the stretch completes
  task automatic report_throughput();
    int  best_first;
    int  best_length;
    int  run_first;
    int  first;
    int  periods;
    int  symbols;
    real decisions;

    best_first  = 0;
    best_length = 0;
    run_first   = -1;
    for (int i = 0; i <= cycles; i++) begin
      if (i < cycles && stimulus[i][512]) begin
        if (run_first < 0) run_first = i;
      end else if (run_first >= 0) begin
        if (i - run_first > best_length) begin
          best_first  = run_first;
          best_length = i - run_first;
        end
        run_first = -1;
      end
    end

    first   = best_first + FEC_LIMIT;
    periods = (best_length - (FEC_LIMIT - FEC_LATENCY)) / 5;
    if (periods < 1 || first + 5 * periods > cycles) begin
      fail("no stretch of continuous traffic long enough to measure throughput");
      return;
    end
    symbols = 0;
    for (int i = first; i < first + 5 * periods; i++) symbols += symbols_at[i];
    decisions = real'(symbols) * 10.0 / 3.0 / real'(5 * periods);
    if ((symbols * 10) % (15 * periods) == 0)
      $display("FIGURE symbols_per_cycle %0d", (symbols * 10) / (15 * periods));
    else
      $display("FIGURE symbols_per_cycle %0.3f", decisions);
    $display("throughput: %0d symbols in cycles %0d to %0d", symbols, first, first + 5 * periods - 1);
  endtask

  task automatic test_vectors(string name);
    load_case(name);
    watchdog_ps = $time + (longint'(cycles) + 64'd5_000) * longint'(rx_period_ps);
    dues.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      fec_seen[lane] = 0;
      fec_base[lane] = 0;
    end
    fec_issued = 0;
    fec_rest   = 0;

    power_on_reset();
    monitor_on  = 1'b1;
    vector_mode = 1'b1;
    fork
      begin
        run_cycles(cycles);
        cycles_done = 1'b1;
      end
      run_ops();
    join_none
    wait (cycles_done);
    if (!ops_done) fail("operations still pending at the end of the case");
    disable fork;

    if (mismatch_cycles > 0)
      $display("%s: %0d of %0d cycles differ from expect.hex", name, mismatch_cycles, cycles);
    if (name == "workload") report_throughput();
  endtask

  // ===========================================================================
  // Register map
  // ===========================================================================
  function automatic logic [11:0] lane_register(int lane, int index);
    return {1'b0, lane[2:0], index[5:0], 2'b00};
  endfunction

  function automatic logic [11:0] erase_register(int lane);
    return ERASE_ADDR + 12'(4 * lane);
  endfunction

  function automatic logic [15:0] reset_value(int index);
    if (index == 0) return 16'h2220;
    if (index == 1) return 16'h7F00;
    if (index >= 3 && index <= 9) return 16'(4096 * (index - 6));
    if (index >= 16 && index < 16 + float_taps) return 16'(8 * (index - 16));
    if (index == 22) return 16'(float_taps);
    if (index >= 23 && index <= 30) return 16'(4096 * (index - 23) - 14336);
    return 16'h0000;
  endfunction

  // THRj (3 to 9) is read-only
  function automatic logic [15:0] write_mask(int index);
    if (index == 0) return 16'h7777;
    if (index == 1) return 16'h7F07;
    if (index == 2) return 16'hFFFF;
    if (index >= 10 && index < 10 + float_taps) return 16'hFFFF;
    if (index >= 16 && index < 16 + float_taps) return 16'h001F;
    if (index >= 23 && index <= 30) return 16'hFFFF;
    return 16'h0000;
  endfunction

  // Read of a register after all ones were written to every index. Targets
  // of -1 put every threshold at -1, which THRj reads in the accumulator's
  // scale.
  function automatic logic [15:0] ones_value(int index);
    if (index >= 3 && index <= 9) return 16'hFF80;
    return (reset_value(index) & ~write_mask(index)) | write_mask(index);
  endfunction

  // ===========================================================================
  // Directed AHB tests
  // ===========================================================================
  task automatic hold_core_reset(int length);
    @(posedge rx_clk);
    #(SKEW_PS) rx_rst_n = 1'b0;
    repeat (length) @(posedge rx_clk);
    #(SKEW_PS) rx_rst_n = 1'b1;
  endtask

  task automatic check_beat(int index, resp_t want, int min_waits, int max_waits, string what);
    if (beats[index].resp != want)
      fail($sformatf("%s: answered %s, expected %s", what, resp_name(beats[index].resp), resp_name(want)));
    if (beats[index].waits < min_waits || beats[index].waits > max_waits)
      fail($sformatf("%s: %0d wait cycles, expected %0d to %0d", what, beats[index].waits,
                     min_waits, max_waits));
  endtask

  function automatic void check_data(int index, logic [31:0] want, string what);
    if (beats[index].rdata !== want)
      fail($sformatf("%s: hrdata 0x%08h, expected 0x%08h", what, beats[index].rdata, want));
  endfunction

  // A refused transfer gets the two-cycle ERROR and leaves hrdata at the
  // value of the last read
  task automatic check_refused(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] held,
                               string what);
    resp_t       resp;
    logic [31:0] rdata;
    int          waits;
    ahb_word(write, address, ONES, size, 1'b0, resp, rdata, waits);
    if (resp != RESP_ERROR || waits != 1)
      fail($sformatf("%s: %s after %0d waits, expected ERROR after 1", what, resp_name(resp), waits));
    if (rdata !== held)
      fail($sformatf("%s: hrdata 0x%08h, expected 0x%08h from the last read", what, rdata, held));
  endtask

  // A write in the first cycle after a reset ends must be answered ERROR and
  // have no effect, or answered OKAY and take effect
  task automatic check_first_write(resp_t resp, logic [11:0] address, logic [31:0] written,
                                   logic [31:0] prior, string what);
    $display("%s: %s answered %s", test_name, what, resp_name(resp));
    wait_core_visible();
    if (resp == RESP_OKAY) read_check(address, written, {what, ", answered OKAY"});
    else if (resp == RESP_ERROR) read_check(address, prior, {what, ", answered ERROR"});
    else fail($sformatf("%s: no response", what));
  endtask

  task automatic test_reset_values();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index <= 30; index++)
        read_check(lane_register(lane, index), {16'h0, reset_value(index)},
                   $sformatf("lane %0d register %0d after reset", lane, index));
      read_check(lane_register(lane, 31), '0, $sformatf("lane %0d unused index 31", lane));
      read_check(lane_register(lane, 63), '0, $sformatf("lane %0d unused index 63", lane));
      read_check(erase_register(lane), '0, $sformatf("ERASE%0d after reset", lane));
    end
    read_check(LANEERASE_ADDR, '0, "LANEERASE after reset");
    read_check(STATUS_ADDR, 32'h2, "STATUS after the power-on reset");
  endtask

  task automatic test_register_bits();
    // All ones in every lane index
    for (int index = 0; index < 64; index++) write_okay(lane_register(6, index), 32'hFFFF_FFFF);
    for (int index = 0; index < 64; index++)
      read_check(lane_register(6, index), {16'h0, ones_value(index)},
                 $sformatf("lane 6 register %0d after writing all ones", index));
    for (int lane = 0; lane < LANES; lane++)
      if (lane != 6) read_check(lane_register(lane, 2), '0, $sformatf("lane %0d TAP1 untouched", lane));
    write_okay(erase_register(4), 32'hFFFF_FFFF);
    read_check(erase_register(4), 32'h0000_3F3F, "ERASE4 after writing all ones");
    read_check(erase_register(3), '0, "ERASE3 untouched");
    read_check(LANEERASE_ADDR, '0, "LANEERASE untouched by ERASE4");
    write_okay(LANEERASE_ADDR, 32'hFFFF_FFFF);
    read_check(LANEERASE_ADDR, 32'h0000_00FF, "LANEERASE after writing all ones");
    read_check(erase_register(4), 32'h0000_3F3F, "ERASE4 untouched by LANEERASE");
    read_check(erase_register(0), '0, "ERASE0 untouched by LANEERASE");
    write_okay(LANEERASE_ADDR, 32'h0000_FF00);
    read_check(LANEERASE_ADDR, '0, "LANEERASE after writing bits 15:8");
    write_okay(erase_register(4), '0);

    // Unmapped addresses, behind a read of all ones from lane 6
    foreach (UNMAPPED[i]) begin
      read_check(lane_register(6, 2), 32'h0000_FFFF, "lane 6 TAP1 ahead of an unmapped access");
      check_refused(1'b0, UNMAPPED[i], WORD, 32'h0000_FFFF, $sformatf("read of unmapped 0x%03h", UNMAPPED[i]));
      check_refused(1'b1, UNMAPPED[i], WORD, 32'h0000_FFFF, $sformatf("write to unmapped 0x%03h", UNMAPPED[i]));
    end
    read_check(erase_register(0), '0, "ERASE0 after unmapped writes");
    read_check(erase_register(1), '0, "ERASE1 after unmapped writes");
    read_check(erase_register(2), '0, "ERASE2 after unmapped writes");
    read_check(LANEERASE_ADDR, '0, "LANEERASE after unmapped writes");
    read_check(STATUS_ADDR, '0, "STATUS after unmapped writes");
  endtask

  task automatic test_status();
    read_check(STATUS_ADDR, 32'h2, "STATUS before clearing");
    write_okay(STATUS_ADDR, 32'h0);
    read_check(STATUS_ADDR, 32'h2, "STATUS after writing 0");
    write_okay(STATUS_ADDR, 32'hFFFF_FFFD);
    read_check(STATUS_ADDR, 32'h2, "STATUS after writing ones except bit 1");
    write_okay(STATUS_ADDR, 32'h2);
    read_check(STATUS_ADDR, 32'h0, "STATUS after clearing bit 1");
    write_okay(STATUS_ADDR, 32'hFFFF_FFFF);
    read_check(STATUS_ADDR, 32'h0, "STATUS after writing all ones");
  endtask

  // Core in reset and first access after it
  task automatic test_core_in_reset(logic [11:0] target, logic [31:0] value, logic [31:0] reset_data);
    resp_t       resp;
    logic [31:0] rdata;
    int          waits;

    @(posedge rx_clk);
    #(SKEW_PS) rx_rst_n = 1'b0;
    fork
      repeat (CORE_RESET) @(posedge rx_clk);
      begin
        repeat (8) @(posedge hclk);
        ahb_word(1'b0, STATUS_ADDR, JUNK, WORD, 1'b0, resp, rdata, waits);
        if (resp != RESP_OKAY || waits != 0 || rdata !== 32'h3)
          fail($sformatf("STATUS in core reset: %s after %0d waits, data 0x%08h", resp_name(resp), waits, rdata));
        // Other bits than the first write after the reset, so a late write shows
        ahb_word(1'b1, target, value ^ 32'h0000_0F0F, WORD, 1'b0, resp, rdata, waits);
        if (resp != RESP_ERROR || waits != 1)
          fail($sformatf("write to 0x%03h in core reset: %s after %0d waits", target, resp_name(resp), waits));
        ahb_word(1'b0, target, JUNK, WORD, 1'b0, resp, rdata, waits);
        if (resp != RESP_ERROR || waits != 1)
          fail($sformatf("read of 0x%03h in core reset: %s after %0d waits", target, resp_name(resp), waits));
        check_refused(1'b0, 12'hA00, WORD, 32'h3, "unmapped read in core reset");
      end
    join
    @(posedge rx_clk);
    #(SKEW_PS) rx_rst_n = 1'b1;
    ahb_word(1'b1, target, value, WORD, 1'b1, resp, rdata, waits);
    check_first_write(resp, target, value, reset_data,
                      $sformatf("write to 0x%03h in the first cycle after the core reset", target));
    read_check(STATUS_ADDR, 32'h2, "STATUS after a core reset");
    write_okay(STATUS_ADDR, 32'h2);
  endtask

  task automatic test_fabric_first_cycle(logic [11:0] target, logic [31:0] value);
    resp_t       resp;
    logic [31:0] prior;
    logic [31:0] rdata;
    int          waits;

    read_value(target, prior);
    @(posedge hclk);
    #(SKEW_PS) hresetn = 1'b0;
    repeat (FABRIC_RESET) @(posedge hclk);
    #(SKEW_PS) hresetn = 1'b1;
    ahb_word(1'b1, target, value, WORD, 1'b1, resp, rdata, waits);
    check_first_write(resp, target, value, prior,
                      $sformatf("write to 0x%03h in the first cycle after the fabric reset", target));
    read_check(STATUS_ADDR, 32'h2, "STATUS after a fabric reset");

    // STATUS read in the first cycle
    @(posedge hclk);
    #(SKEW_PS) hresetn = 1'b0;
    repeat (FABRIC_RESET) @(posedge hclk);
    #(SKEW_PS) hresetn = 1'b1;
    ahb_word(1'b0, STATUS_ADDR, JUNK, WORD, 1'b1, resp, rdata, waits);
    if (resp != RESP_OKAY || waits != 0 || rdata[31:1] !== 31'h1)
      fail($sformatf("STATUS in the first cycle after the fabric reset: %s after %0d waits, data 0x%08h",
                     resp_name(resp), waits, rdata));
    wait_core_visible();
    write_okay(STATUS_ADDR, 32'h2);
  endtask

  task automatic test_sizes();
    logic [11:0] targets [4];
    logic [31:0] values  [3];
    resp_t       resp;
    logic [31:0] rdata;
    int          waits;

    targets[0] = lane_register(5, 0);
    targets[1] = erase_register(0);
    targets[2] = STATUS_ADDR;
    targets[3] = 12'h900;
    hold_core_reset(CORE_RESET);
    wait_core_visible();
    write_okay(targets[0], 32'h0000_0123);
    write_okay(targets[1], 32'h0000_0A05);
    values = '{32'h0000_0123, 32'h0000_0A05, 32'h0000_0002};

    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      foreach (targets[t]) begin
        ahb_word(1'b1, targets[t], 32'hFFFF_FFFF, 3'(size), 1'b0, resp, rdata, waits);
        if (resp != RESP_ERROR || waits != 1)
          fail($sformatf("write of size %0d to 0x%03h: %s after %0d waits", size, targets[t],
                         resp_name(resp), waits));
        ahb_word(1'b0, targets[t], JUNK, 3'(size), 1'b0, resp, rdata, waits);
        if (resp != RESP_ERROR || waits != 1)
          fail($sformatf("read of size %0d from 0x%03h: %s after %0d waits", size, targets[t],
                         resp_name(resp), waits));
      end
    end
    ahb_word(1'b1, lane_register(5, 2) + 12'h1, 32'hFFFF_FFFF, 3'b000, 1'b0, resp, rdata, waits);
    if (resp != RESP_ERROR || waits != 1)
      fail($sformatf("byte write to 0x%03h: %s after %0d waits", lane_register(5, 2) + 12'h1,
                     resp_name(resp), waits));
    foreach (values[t]) read_check(targets[t], values[t], "register after transfers of other sizes");
    check_refused(1'b0, targets[3], WORD, values[2], "unmapped read after transfers of other sizes");
    read_check(lane_register(5, 2), '0, "TAP1 after a byte write");
  endtask

  task automatic test_idle_busy();
    logic [11:0] targets [4];
    logic [31:0] values  [3];
    logic [1:0]  kinds   [2];

    targets[0] = lane_register(5, 0);
    targets[1] = erase_register(0);
    targets[2] = STATUS_ADDR;
    targets[3] = 12'h900;
    values  = '{32'h0000_0123, 32'h0000_0A05, 32'h0000_0002};
    kinds   = '{IDLE, BUSY};
    foreach (kinds[k]) begin
      foreach (targets[t]) begin
        for (int write = 0; write < 2; write++) begin
          beats.delete();
          beats.push_back(make_beat(1'b1, kinds[k], write[0], WORD, targets[t], 32'hFFFF_FFFF));
          ahb_run(1'b0);
          check_beat(0, RESP_OKAY, 0, 0, $sformatf("%s %s at 0x%03h", k == 0 ? "IDLE" : "BUSY",
                                                   write != 0 ? "write" : "read", targets[t]));
        end
      end
    end
    foreach (values[t]) read_check(targets[t], values[t], "register after IDLE and BUSY transfers");
    check_refused(1'b0, targets[3], WORD, values[2], "unmapped read after IDLE and BUSY transfers");
  endtask

  task automatic test_pipelined();
    logic [11:0] erase3;
    erase3 = erase_register(3);

    beats.delete();
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, lane_register(2, 2), 32'h0000_1111));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, lane_register(2, 2), JUNK));
    beats.push_back(make_beat(1'b1, SEQ,    1'b1, WORD, lane_register(6, 23), 32'h0000_2222));
    beats.push_back(make_beat(1'b1, IDLE,   1'b1, WORD, lane_register(6, 23), 32'h0000_7777));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, lane_register(6, 23), JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR, JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, erase3, 32'h0000_0102));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, erase3, JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hA00, JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, lane_register(1, 24), 32'h0000_ABCD));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, lane_register(1, 24), 32'h0000_1234));
    beats.push_back(make_beat(1'b1, SEQ,    1'b0, WORD, lane_register(1, 24), JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, STATUS_ADDR, 32'h0000_0002));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR, JUNK));
    ahb_run(1'b0);

    check_beat(0,  RESP_OKAY, 1, TRANSFER_LIMIT, "pipelined lane write");
    check_beat(1,  RESP_OKAY, 1, TRANSFER_LIMIT, "pipelined lane read");
    check_beat(2,  RESP_OKAY, 1, TRANSFER_LIMIT, "pipelined SEQ lane write");
    check_beat(3,  RESP_OKAY, 0, 0,              "IDLE behind a lane access");
    check_beat(4,  RESP_OKAY, 1, TRANSFER_LIMIT, "lane read behind IDLE");
    check_beat(5,  RESP_OKAY, 0, 0,              "STATUS read behind a lane access");
    check_beat(6,  RESP_OKAY, 1, TRANSFER_LIMIT, "ERASE write behind STATUS");
    check_beat(7,  RESP_OKAY, 1, TRANSFER_LIMIT, "ERASE read");
    check_beat(8,  RESP_ERROR, 1, 1,             "unmapped read behind ERASE");
    check_beat(9,  RESP_OKAY, 1, TRANSFER_LIMIT, "first of two writes");
    check_beat(10, RESP_OKAY, 1, TRANSFER_LIMIT, "second of two writes");
    check_beat(11, RESP_OKAY, 1, TRANSFER_LIMIT, "read after two writes");
    check_beat(12, RESP_OKAY, 0, 0,              "STATUS clear behind a lane read");
    check_beat(13, RESP_OKAY, 0, 0,              "STATUS read behind STATUS clear");
    if (beats[1].rdata !== 32'h0000_1111) fail($sformatf("pipelined read returned 0x%08h", beats[1].rdata));
    if (beats[4].rdata !== 32'h0000_2222) fail($sformatf("read behind IDLE returned 0x%08h", beats[4].rdata));
    if (beats[5].rdata !== 32'h0)         fail($sformatf("STATUS behind a lane access: 0x%08h", beats[5].rdata));
    if (beats[7].rdata !== 32'h0000_0102) fail($sformatf("ERASE read returned 0x%08h", beats[7].rdata));
    if (beats[8].rdata !== 32'h0000_0102) fail($sformatf("unmapped read changed hrdata to 0x%08h", beats[8].rdata));
    if (beats[11].rdata !== 32'h0000_1234) fail($sformatf("read after two writes returned 0x%08h", beats[11].rdata));
    if (beats[13].rdata !== 32'h0)        fail($sformatf("STATUS after clear: 0x%08h", beats[13].rdata));
    read_check(lane_register(6, 23), 32'h0000_2222, "LVL0 after an IDLE write");
  endtask

  task automatic test_other_slave();
    beat_t other;

    // Lane write held in its address phase
    other = make_beat(1'b0, NONSEQ, 1'b1, WORD, 12'h123, JUNK);
    other.other_waits = 4;
    beats.delete();
    beats.push_back(other);
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, lane_register(1, 10), 32'h0000_0155));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, lane_register(1, 10), JUNK));
    ahb_run(1'b0);
    check_beat(0, RESP_OKAY, 4, 4, "transfer to another slave");
    check_beat(1, RESP_OKAY, 1, TRANSFER_LIMIT, "lane write held by another slave");
    check_beat(2, RESP_OKAY, 1, TRANSFER_LIMIT, "lane read after another slave");
    if (beats[2].rdata !== 32'h0000_0155) fail($sformatf("FTAP0 read 0x%08h after a held write", beats[2].rdata));

    // Bad size held in its address phase
    other.other_waits = 3;
    beats.delete();
    beats.push_back(other);
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD - 3'd1, lane_register(1, 10), 32'h0000_FFFF));
    ahb_run(1'b0);
    check_beat(1, RESP_ERROR, 1, 1, "halfword write held by another slave");
    read_check(lane_register(1, 10), 32'h0000_0155, "FTAP0 after a held halfword write");

    // Another slave behind a pending lane access
    other.other_waits = 2;
    beats.delete();
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, lane_register(3, 11), 32'h0000_0AAA));
    beats.push_back(other);
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, lane_register(3, 11), JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR, JUNK));
    ahb_run(1'b0);
    check_beat(0, RESP_OKAY, 1, TRANSFER_LIMIT, "lane write ahead of another slave");
    check_beat(2, RESP_OKAY, 1, TRANSFER_LIMIT, "lane read behind another slave");
    check_beat(3, RESP_OKAY, 0, 0, "STATUS read behind another slave");
    if (beats[2].rdata !== 32'h0000_0AAA) fail($sformatf("FTAP1 read 0x%08h", beats[2].rdata));
  endtask

  // Core reset at the launch of a core access. Back-to-back STATUS reads find
  // the edge at which the fabric side sees the core in reset, with rx_rst_n
  // falling at a fixed point of an hclk cycle. A core access among the reads
  // must start its ERROR in the data phase after that edge, or in its own
  // first data phase when it comes later.
  localparam int RACE_READS    = 8;
  // The pin falls early in an hclk cycle, so that the core-in-reset flag,
  // two rx_clk edges later, is loaded in that same hclk cycle at every phase
  // of the two clocks
  localparam int RACE_DELAY_PS = HCLK_PS + 300;

  int race_seen;

  function automatic int race_edge(realtime moment);
    return $rtoi((moment - beats[0].accepted) / HCLK_PS + 0.5);
  endfunction

  task automatic race_burst(int position, logic write, logic [11:0] target, logic [31:0] value);
    beats.delete();
    for (int k = 0; k < RACE_READS; k++) begin
      if (k == position) beats.push_back(make_beat(1'b1, NONSEQ, write, WORD, target, write ? value : JUNK));
      else beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR, JUNK));
    end
    fork
      ahb_run(1'b0);
      begin
        wait (master_started);
        #(RACE_DELAY_PS) rx_rst_n = 1'b0;
        repeat (CORE_RESET + 1) @(posedge rx_clk);
        #(SKEW_PS) rx_rst_n = 1'b1;
      end
    join
  endtask

  task automatic race_calibrate();
    race_seen = -1;
    race_burst(-1, 1'b0, STATUS_ADDR, JUNK);
    foreach (beats[k]) begin
      if (beats[k].resp != RESP_OKAY || beats[k].waits != 0 || race_edge(beats[k].accepted) != k)
        fail($sformatf("STATUS read %0d around a core reset: %s after %0d waits", k,
                       resp_name(beats[k].resp), beats[k].waits));
      if (race_seen < 0 && beats[k].rdata[0]) race_seen = k;
      else if (race_seen >= 0 && !beats[k].rdata[0]) fail("STATUS bit 0 fell during the core reset");
    end
    if (race_seen < 3 || race_seen > RACE_READS - 2)
      abort_run($sformatf("STATUS showed the core reset at read %0d, outside the race window", race_seen));
    $display("%s: STATUS shows the core reset from read %0d", test_name, race_seen);
    wait_core_visible();
  endtask

  task automatic race_trial(int position, logic write, logic [11:0] target, logic [31:0] value,
                            logic [31:0] reset_data);
    string what;
    int    want;
    int    ended;

    if (write) what = $sformatf("write to 0x%03h at read %0d of a core reset race", target, position);
    else what = $sformatf("read of 0x%03h at read %0d of a core reset race", target, position);
    race_burst(position, write, target, value);
    foreach (beats[k]) begin
      if (k == position) continue;
      if (beats[k].resp != RESP_OKAY || beats[k].rdata[0] !== (race_edge(beats[k].accepted) >= race_seen))
        fail($sformatf("%s: STATUS read %0d answered %s, data 0x%08h", what, k,
                       resp_name(beats[k].resp), beats[k].rdata));
    end

    want  = (position > race_seen ? position : race_seen) + 2;
    ended = race_edge(beats[position].finished);
    if (beats[position].resp != RESP_ERROR)
      fail($sformatf("%s: answered %s", what, resp_name(beats[position].resp)));
    else if (ended != want)
      fail($sformatf("%s: ERROR response ended at edge %0d, expected %0d", what, ended, want));
    else if (position > race_seen)
      count_outcome("reset race: later access, immediate ERROR");
    else
      count_outcome("reset race: pending access, timely ERROR");

    wait_core_visible();
    read_check(target, reset_data, {what, ", register after the reset"});
  endtask

  task automatic test_launch_race();
    race_calibrate();
    for (int position = race_seen - 3; position <= race_seen + 1; position++) begin
      race_trial(position, 1'b1, lane_register(5, 2), 32'h0000_3C3C, {16'h0, TAP1_RESET});
      race_trial(position, 1'b0, lane_register(5, 2), JUNK, {16'h0, TAP1_RESET});
      race_trial(position, 1'b1, erase_register(6), 32'h0000_0A05, '0);
      race_trial(position, 1'b0, erase_register(6), JUNK, '0);
    end
    write_okay(STATUS_ADDR, 32'h2);
  endtask

  // The tap count is read from INFO rather than from the package, so that
  // the bench also runs on a netlist
  task automatic read_float_taps();
    logic [31:0] info;
    read_value(lane_register(0, 22), info);
    float_taps = int'(info);
    if (float_taps < 2 || float_taps > 6) abort_run($sformatf("INFO reads %0d floating taps", float_taps));
  endtask

  task automatic test_ahb();
    wait_core_visible();
    read_float_taps();
    test_reset_values();
    test_status();
    test_register_bits();
    test_pipelined();
    test_other_slave();
    test_core_in_reset(lane_register(0, 2), 32'h0000_5A5A, {16'h0, TAP1_RESET});
    test_core_in_reset(lane_register(7, 30), 32'h0000_1234, {16'h0, LVL7_RESET});
    test_core_in_reset(erase_register(7), 32'h0000_0203, '0);
    write_okay(LANEERASE_ADDR, 32'h0000_0081);
    test_core_in_reset(LANEERASE_ADDR, 32'h0000_00A5, '0);
    test_launch_race();
    test_sizes();
    test_idle_busy();
    test_fabric_first_cycle(lane_register(3, 2), 32'h0000_1357);
    test_fabric_first_cycle(erase_register(5), 32'h0000_0A0B);
    test_fabric_first_cycle(LANEERASE_ADDR, 32'h0000_0042);
    test_fabric_first_cycle(lane_register(7, 12), 32'h0000_0246);
  endtask

  // ===========================================================================
  // Unmapped address tests
  // ===========================================================================
  localparam logic [31:0] LANEERASE_VALUE = 32'h0000_005A;

  // Top register values that differ from each other and from all ones, so a
  // stray write or a stale hrdata shows
  function automatic logic [31:0] erase_value(int lane);
    return 32'((lane + 1) << 8 | (lane + 17));
  endfunction

  function automatic logic index_used(int index);
    return index <= 9 || (index >= 10 && index < 10 + float_taps) ||
           (index >= 16 && index < 16 + float_taps) || (index >= 22 && index <= 30);
  endfunction

  task automatic load_top_registers();
    for (int lane = 0; lane < LANES; lane++) write_okay(erase_register(lane), erase_value(lane));
    write_okay(LANEERASE_ADDR, LANEERASE_VALUE);
  endtask

  task automatic check_top_registers(logic [31:0] status, string what);
    for (int lane = 0; lane < LANES; lane++)
      read_check(erase_register(lane), erase_value(lane), $sformatf("ERASE%0d %s", lane, what));
    read_check(LANEERASE_ADDR, LANEERASE_VALUE, {"LANEERASE ", what});
    read_check(STATUS_ADDR, status, {"STATUS ", what});
  endtask

  // The round trip to one lane, in hclk wait cycles. The phase of the two
  // clocks moves it by one cycle at most, so later accesses to that lane are
  // held to this value plus or minus one.
  task automatic lane_round_trip(int lane, output int waits);
    resp_t       resp;
    logic [31:0] rdata;
    ahb_word(1'b0, lane_register(lane, 22), JUNK, WORD, 1'b0, resp, rdata, waits);
    if (resp != RESP_OKAY || rdata !== 32'(float_taps))
      fail($sformatf("INFO of lane %0d: %s, data 0x%08h", lane, resp_name(resp), rdata));
  endtask

  task automatic test_unmapped_edges();
    load_top_registers();

    // Each address behind a read that sets hrdata
    foreach (UNMAPPED[i]) begin
      read_check(erase_register(i % LANES), erase_value(i % LANES),
                 $sformatf("ERASE%0d ahead of 0x%03h", i % LANES, UNMAPPED[i]));
      check_refused(1'b0, UNMAPPED[i], WORD, erase_value(i % LANES), $sformatf("read of 0x%03h", UNMAPPED[i]));
      check_refused(1'b1, UNMAPPED[i], WORD, erase_value(i % LANES), $sformatf("write to 0x%03h", UNMAPPED[i]));
    end

    // Both ranges and their edges back to back
    beats.delete();
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, LANEERASE_ADDR,    JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'h824,           JUNK));
    beats.push_back(make_beat(1'b1, SEQ,    1'b1, WORD, 12'h824,           ONES));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'hBFC,           ONES));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hBFC,           JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR,       JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hC04,           JUNK));
    beats.push_back(make_beat(1'b1, SEQ,    1'b1, WORD, 12'hC04,           ONES));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'hFFC,           ONES));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hFFC,           JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, erase_register(7), JUNK));
    ahb_run(1'b0);

    check_beat(0,  RESP_OKAY,  1, TRANSFER_LIMIT, "LANEERASE read at 0x820");
    check_beat(1,  RESP_ERROR, 1, 1,              "read of 0x824 behind LANEERASE");
    check_beat(2,  RESP_ERROR, 1, 1,              "SEQ write to 0x824");
    check_beat(3,  RESP_ERROR, 1, 1,              "write to 0xBFC");
    check_beat(4,  RESP_ERROR, 1, 1,              "read of 0xBFC ahead of STATUS");
    check_beat(5,  RESP_OKAY,  0, 0,              "STATUS read between the two ranges");
    check_beat(6,  RESP_ERROR, 1, 1,              "read of 0xC04 behind STATUS");
    check_beat(7,  RESP_ERROR, 1, 1,              "SEQ write to 0xC04");
    check_beat(8,  RESP_ERROR, 1, 1,              "write to 0xFFC");
    check_beat(9,  RESP_ERROR, 1, 1,              "read of 0xFFC");
    check_beat(10, RESP_OKAY,  1, TRANSFER_LIMIT, "ERASE7 read behind 0xFFC");
    for (int k = 0; k <= 4; k++) check_data(k, LANEERASE_VALUE, $sformatf("edge beat %0d", k));
    for (int k = 5; k <= 9; k++) check_data(k, 32'h2, $sformatf("edge beat %0d", k));
    check_data(10, erase_value(7), "ERASE7 read behind 0xFFC");

    // STATUS still holds the sticky bit of the power-on reset
    check_top_registers(32'h2, "after unmapped accesses");
  endtask

  task automatic test_unmapped_back_to_back();
    int trip;

    lane_round_trip(4, trip);
    beats.delete();
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, lane_register(4, 2), 32'h0000_1A2B));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hC04,             JUNK));
    beats.push_back(make_beat(1'b1, SEQ,    1'b0, WORD, lane_register(4, 2), JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'h824,             ONES));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR,         JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hBFC,             JUNK));
    beats.push_back(make_beat(1'b1, SEQ,    1'b0, WORD, 12'hFFC,             JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, erase_register(2),   32'h0000_2C03));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'hA08,             ONES));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, erase_register(2),   JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'hE00,             ONES));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, lane_register(4, 2), 32'h0000_0C0D));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hC08,             JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, lane_register(4, 2), JUNK));
    ahb_run(1'b0);

    check_beat(0,  RESP_OKAY,  trip - 1, trip + 1, "lane 4 write ahead of 0xC04");
    check_beat(1,  RESP_ERROR, 1, 1,               "read of 0xC04 behind a lane write");
    check_beat(2,  RESP_OKAY,  trip - 1, trip + 1, "lane 4 read behind 0xC04");
    check_beat(3,  RESP_ERROR, 1, 1,               "write to 0x824 behind a lane read");
    check_beat(4,  RESP_OKAY,  0, 0,               "STATUS read behind 0x824");
    check_beat(5,  RESP_ERROR, 1, 1,               "read of 0xBFC behind STATUS");
    check_beat(6,  RESP_ERROR, 1, 1,               "read of 0xFFC behind 0xBFC");
    check_beat(7,  RESP_OKAY,  1, TRANSFER_LIMIT,  "ERASE2 write behind 0xFFC");
    check_beat(8,  RESP_ERROR, 1, 1,               "write to 0xA08 behind ERASE2");
    check_beat(9,  RESP_OKAY,  1, TRANSFER_LIMIT,  "ERASE2 read behind 0xA08");
    check_beat(10, RESP_ERROR, 1, 1,               "write to 0xE00 behind ERASE2");
    check_beat(11, RESP_OKAY,  trip - 1, trip + 1, "lane 4 write behind 0xE00");
    check_beat(12, RESP_ERROR, 1, 1,               "read of 0xC08 behind a lane write");
    check_beat(13, RESP_OKAY,  trip - 1, trip + 1, "lane 4 read behind 0xC08");
    check_data(0,  32'(float_taps), "lane 4 write ahead of 0xC04");
    check_data(1,  32'(float_taps), "read of 0xC04 behind a lane write");
    check_data(2,  32'h0000_1A2B,   "lane 4 read behind 0xC04");
    check_data(3,  32'h0000_1A2B,   "write to 0x824 behind a lane read");
    check_data(4,  32'h2,           "STATUS read behind 0x824");
    check_data(5,  32'h2,           "read of 0xBFC behind STATUS");
    check_data(6,  32'h2,           "read of 0xFFC behind 0xBFC");
    check_data(8,  32'h2,           "write to 0xA08 behind ERASE2");
    check_data(9,  32'h0000_2C03,   "ERASE2 read behind 0xA08");
    check_data(12, 32'h0000_2C03,   "read of 0xC08 behind a lane write");
    check_data(13, 32'h0000_0C0D,   "lane 4 read behind 0xC08");

    write_okay(erase_register(2), erase_value(2));
    check_top_registers(32'h2, "after back-to-back unmapped accesses");
  endtask

  task automatic test_unmapped_sizes();
    logic [11:0] targets [3];

    targets = '{12'h824, 12'hC04, 12'hFFC};

    // STATUS cleared first, so that a refused write that sets it shows
    write_okay(STATUS_ADDR, 32'h2);
    read_check(STATUS_ADDR, '0, "STATUS cleared ahead of the size checks");
    read_check(erase_register(5), erase_value(5), "ERASE5 ahead of the size checks");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      foreach (targets[t]) begin
        check_refused(1'b0, targets[t], 3'(size), erase_value(5),
                      $sformatf("read of size %0d from 0x%03h", size, targets[t]));
        check_refused(1'b1, targets[t], 3'(size), erase_value(5),
                      $sformatf("write of size %0d to 0x%03h", size, targets[t]));
      end
    end

    // One ERROR each, and the next transfer as usual
    beats.delete();
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, 3'b000, 12'hC04,           JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD,   STATUS_ADDR,       JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, 3'b001, 12'h824,           ONES));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD,   LANEERASE_ADDR,    JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, 3'b011, 12'hBFC,           JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, 3'b000, 12'hFFC,           ONES));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD,   erase_register(5), JUNK));
    ahb_run(1'b0);

    check_beat(0, RESP_ERROR, 1, 1,              "byte read of 0xC04 ahead of STATUS");
    check_beat(1, RESP_OKAY,  0, 0,              "STATUS read behind a byte read of 0xC04");
    check_beat(2, RESP_ERROR, 1, 1,              "halfword write to 0x824 ahead of LANEERASE");
    check_beat(3, RESP_OKAY,  1, TRANSFER_LIMIT, "LANEERASE read behind a halfword write to 0x824");
    check_beat(4, RESP_ERROR, 1, 1,              "doubleword read of 0xBFC");
    check_beat(5, RESP_ERROR, 1, 1,              "byte write to 0xFFC behind 0xBFC");
    check_beat(6, RESP_OKAY,  1, TRANSFER_LIMIT, "ERASE5 read behind 0xFFC");
    check_data(0, erase_value(5),  "byte read of 0xC04 ahead of STATUS");
    check_data(1, '0,              "STATUS read behind a byte read of 0xC04");
    check_data(2, '0,              "halfword write to 0x824 ahead of LANEERASE");
    check_data(3, LANEERASE_VALUE, "LANEERASE read behind a halfword write to 0x824");
    check_data(4, LANEERASE_VALUE, "doubleword read of 0xBFC");
    check_data(5, LANEERASE_VALUE, "byte write to 0xFFC behind 0xBFC");
    check_data(6, erase_value(5),  "ERASE5 read behind 0xFFC");

    check_top_registers(32'h0, "after unmapped transfers of other sizes");
  endtask

  task automatic test_unmapped_idle_busy();
    logic [11:0] targets [4];
    logic [1:0]  kinds   [2];
    string       what;

    targets = '{12'h824, 12'hBFC, 12'hC04, 12'hFFC};
    kinds   = '{IDLE, BUSY};
    read_check(erase_register(6), erase_value(6), "ERASE6 ahead of IDLE and BUSY transfers");
    foreach (kinds[k]) begin
      foreach (targets[t]) begin
        for (int write = 0; write < 2; write++) begin
          what = $sformatf("%s %s at 0x%03h", k == 0 ? "IDLE" : "BUSY", write != 0 ? "write" : "read",
                           targets[t]);
          beats.delete();
          beats.push_back(make_beat(1'b1, kinds[k], write[0], WORD, targets[t], ONES));
          ahb_run(1'b0);
          check_beat(0, RESP_OKAY, 0, 0, what);
          check_data(0, erase_value(6), what);
        end
      end
    end

    // Each ahead of a transfer that is refused
    beats.delete();
    beats.push_back(make_beat(1'b1, IDLE,   1'b0, WORD, 12'hC04,     JUNK));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hC04,     JUNK));
    beats.push_back(make_beat(1'b1, BUSY,   1'b1, WORD, 12'h824,     ONES));
    beats.push_back(make_beat(1'b1, SEQ,    1'b1, WORD, 12'h824,     ONES));
    beats.push_back(make_beat(1'b1, IDLE,   1'b1, WORD, 12'hFFC,     ONES));
    beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR, JUNK));
    beats.push_back(make_beat(1'b1, BUSY,   1'b0, WORD, 12'hBFC,     JUNK));
    ahb_run(1'b0);

    check_beat(0, RESP_OKAY,  0, 0, "IDLE read at 0xC04");
    check_beat(1, RESP_ERROR, 1, 1, "NONSEQ read of 0xC04 behind IDLE");
    check_beat(2, RESP_OKAY,  0, 0, "BUSY write at 0x824 behind an ERROR");
    check_beat(3, RESP_ERROR, 1, 1, "SEQ write to 0x824 behind BUSY");
    check_beat(4, RESP_OKAY,  0, 0, "IDLE write at 0xFFC behind an ERROR");
    check_beat(5, RESP_OKAY,  0, 0, "STATUS read behind IDLE");
    check_beat(6, RESP_OKAY,  0, 0, "BUSY read at 0xBFC behind STATUS");
    for (int k = 0; k <= 4; k++) check_data(k, erase_value(6), $sformatf("IDLE and BUSY beat %0d", k));
    check_data(5, '0, "STATUS read behind IDLE");
    check_data(6, '0, "BUSY read at 0xBFC behind STATUS");

    check_top_registers(32'h0, "after IDLE and BUSY transfers to unmapped addresses");
  endtask

  task automatic test_unmapped_core_reset();
    resp_t       resp;
    logic [31:0] rdata;
    int          waits;
    logic        seen;

    @(posedge rx_clk);
    #(SKEW_PS) rx_rst_n = 1'b0;
    fork
      repeat (CORE_RESET) @(posedge rx_clk);
      begin
        seen = 1'b0;
        for (int tries = 0; tries < 16 && !seen; tries++) begin
          ahb_word(1'b0, STATUS_ADDR, JUNK, WORD, 1'b0, resp, rdata, waits);
          seen = resp == RESP_OKAY && rdata === 32'h3;
        end
        if (!seen) fail("STATUS never showed the core reset");

        check_refused(1'b0, 12'hC04, WORD,   32'h3, "read of 0xC04 in core reset");
        check_refused(1'b1, 12'h824, WORD,   32'h3, "write to 0x824 in core reset");
        check_refused(1'b0, 12'hBFC, WORD,   32'h3, "read of 0xBFC in core reset");
        check_refused(1'b1, 12'hFFC, WORD,   32'h3, "write to 0xFFC in core reset");
        check_refused(1'b0, 12'hA00, 3'b000, 32'h3, "byte read of 0xA00 in core reset");

        beats.delete();
        beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, lane_register(2, 2), JUNK));
        beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, 12'hE00,             JUNK));
        beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, STATUS_ADDR,         JUNK));
        beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, 12'hC08,             ONES));
        ahb_run(1'b0);
        check_beat(0, RESP_ERROR, 1, 1, "lane read in core reset");
        check_beat(1, RESP_ERROR, 1, 1, "read of 0xE00 behind a lane read in core reset");
        check_beat(2, RESP_OKAY,  0, 0, "STATUS read behind 0xE00 in core reset");
        check_beat(3, RESP_ERROR, 1, 1, "write to 0xC08 behind STATUS in core reset");
        for (int k = 0; k <= 3; k++) check_data(k, 32'h3, $sformatf("core reset beat %0d", k));
      end
    join
    @(posedge rx_clk);
    #(SKEW_PS) rx_rst_n = 1'b1;
    wait_core_visible();
    read_check(STATUS_ADDR, 32'h2, "STATUS after the core reset");
  endtask

  // The reset value of hrdata is not defined, so the value after the
  // release is taken from the port
  task automatic test_unmapped_fabric_reset();
    logic        writes    [4];
    logic [11:0] addresses [4];
    resp_t       resp;
    logic [31:0] held;
    logic [31:0] rdata;
    int          waits;

    writes    = '{1'b0, 1'b1, 1'b0, 1'b1};
    addresses = '{12'hC04, 12'h824, 12'hFFC, 12'hA00};
    load_top_registers();
    foreach (addresses[i]) begin
      @(posedge hclk);
      #(SKEW_PS) hresetn = 1'b0;
      repeat (FABRIC_RESET) @(posedge hclk);
      #(SKEW_PS) hresetn = 1'b1;
      held = hrdata;
      ahb_word(writes[i], addresses[i], ONES, WORD, 1'b1, resp, rdata, waits);
      if (resp != RESP_ERROR || waits != 1)
        fail($sformatf("%s 0x%03h in the first cycle after the fabric reset: %s after %0d waits",
                       writes[i] ? "write to" : "read of", addresses[i], resp_name(resp), waits));
      if (rdata !== held)
        fail($sformatf("%s 0x%03h in the first cycle after the fabric reset: hrdata 0x%08h, was 0x%08h",
                       writes[i] ? "write to" : "read of", addresses[i], rdata, held));
      wait_core_visible();
    end
    check_top_registers(32'h2, "after first-cycle transfers to unmapped addresses");
    write_okay(STATUS_ADDR, 32'h2);
  endtask

  // Every unused index of the first and last lane, 0x7FC included. Lane 3
  // is watched for stray writes on the way to lane 7.
  task automatic test_unused_indices();
    int          targets [2];
    int          watched [3];
    int          trip;
    logic [31:0] prior   [3][31];
    logic [11:0] address;
    string       what;

    targets = '{0, 7};
    watched = '{0, 3, 7};
    foreach (watched[n])
      for (int index = 0; index <= 30; index++)
        if (index_used(index)) read_value(lane_register(watched[n], index), prior[n][index]);

    foreach (targets[n]) begin
      lane_round_trip(targets[n], trip);
      for (int index = 0; index < 64; index++) begin
        if (index_used(index)) continue;
        address = lane_register(targets[n], index);
        what    = $sformatf("unused index %0d of lane %0d (0x%03h)", index, targets[n], address);
        beats.delete();
        beats.push_back(make_beat(1'b1, NONSEQ, 1'b1, WORD, address,                       ONES));
        beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, lane_register(targets[n], 22), JUNK));
        beats.push_back(make_beat(1'b1, NONSEQ, 1'b0, WORD, address,                       JUNK));
        ahb_run(1'b0);
        check_beat(0, RESP_OKAY, trip - 1, trip + 1, {"write to ", what});
        check_beat(1, RESP_OKAY, trip - 1, trip + 1, {"INFO read behind a write to ", what});
        check_beat(2, RESP_OKAY, trip - 1, trip + 1, {"read of ", what});
        check_data(1, 32'(float_taps), {"INFO read behind a write to ", what});
        check_data(2, '0, {"read of ", what});
      end
    end

    foreach (watched[n])
      for (int index = 0; index <= 30; index++)
        if (index_used(index))
          read_check(lane_register(watched[n], index), prior[n][index],
                     $sformatf("lane %0d register %0d after writes to unused indices", watched[n], index));
  endtask

  task automatic test_unmapped();
    wait_core_visible();
    read_float_taps();
    test_unmapped_edges();
    test_unmapped_back_to_back();
    test_unmapped_sizes();
    test_unmapped_idle_busy();
    test_unmapped_core_reset();
    test_unmapped_fabric_reset();
    test_unused_indices();
  endtask

  // ===========================================================================
  // Clock-crossing tests
  // ===========================================================================
  // A is the target of the interrupted transfers, in the last lane so that
  // the chain round trip is longest. B and C are checked for stray writes
  // and for stale responses. Resets here are asserted between clock edges, so
  // they are held for one more edge to keep their full length.
  localparam logic [11:0] CDC_A = 12'h708;
  localparam logic [11:0] CDC_B = 12'h078;
  localparam logic [11:0] CDC_C = 12'h42C;

  int   transfer_hclk;
  int   transfer_rx;
  logic core_released;
  logic fabric_released;

  task automatic settle();
    wait_core_visible();
    repeat (SETTLE_CYCLES) @(posedge rx_clk);
  endtask

  // Delay from the start of a transfer to the reset of a trial: offset hclk
  // cycles and 700 ps, or with per_rx set offset rx_clk edges after the
  // address phase and a quarter of a cycle
  task automatic trial_delay(int offset, logic per_rx);
    if (per_rx) begin
      @(posedge hclk);
      repeat (offset) @(posedge rx_clk);
      #(rx_period_ps / 4);
    end else begin
      #((offset + 1) * HCLK_PS + 700);
    end
  endtask

  // Core reset in one cycle of a pending write to A. The write cannot have
  // reached the core when the reset comes before the request toggle has
  // crossed (one hclk edge for the data phase, then at least four rx_clk
  // edges of synchronizer and detector), so it must be answered ERROR.
  task automatic core_reset_trial(int offset, logic per_rx);
    logic [31:0] value;
    logic [31:0] c_value;
    resp_t       resp;
    resp_t       first_resp;
    logic [31:0] rdata;
    logic [31:0] pending_data;
    int          waits;
    int          pending_waits;
    realtime     reset_time;
    realtime     accepted;
    realtime     finished;
    logic        skipped;

    value   = 32'h4000 + 32'(offset + 8);
    c_value = 32'h0100 + 32'(offset + 8);
    skipped = 1'b0;
    first_resp = RESP_ABORTED;
    settle();

    fork
      begin
        ahb_word(1'b1, CDC_A, value, WORD, 1'b0, resp, pending_data, pending_waits);
        accepted = beats[0].accepted;
        finished = beats[0].finished;
      end
      begin
        wait (master_started);
        trial_delay(offset, per_rx);
        reset_time = $realtime;
        rx_rst_n = 1'b0;
        repeat (CORE_RESET + 1) @(posedge rx_clk);
        #(SKEW_PS) rx_rst_n = 1'b1;
        if (master_busy) begin
          fail($sformatf("core reset at offset %0d: write still pending when the reset ended", offset));
          skipped = 1'b1;
        end else begin
          ahb_word(1'b1, CDC_C, c_value, WORD, 1'b1, first_resp, rdata, waits);
        end
      end
    join

    count_outcome({"core reset: pending write ", resp_name(resp)});
    count_outcome({"core reset: first-cycle write ", resp_name(first_resp)});
    if (resp == RESP_ABORTED)
      fail($sformatf("core reset at offset %0d: write got no response", offset));
    else if (resp == RESP_OKAY && reset_time < accepted + HCLK_PS + 4 * rx_period_ps)
      fail($sformatf("core reset at offset %0d: write answered OKAY though the reset came first", offset));
    else if (resp == RESP_ERROR && finished < reset_time)
      fail($sformatf("core reset at offset %0d: write answered ERROR before the reset", offset));

    settle();
    read_check(CDC_A, {16'h0, TAP1_RESET}, $sformatf("A after a core reset at offset %0d", offset));
    read_check(CDC_B, {16'h0, LVL7_RESET}, $sformatf("B after a core reset at offset %0d", offset));
    if (!skipped) begin
      if (first_resp == RESP_OKAY)
        read_check(CDC_C, c_value, $sformatf("C written OKAY after a core reset at offset %0d", offset));
      else if (first_resp == RESP_ERROR)
        read_check(CDC_C, '0, $sformatf("C answered ERROR after a core reset at offset %0d", offset));
      else
        fail($sformatf("first access after a core reset at offset %0d got no response", offset));
    end
    write_okay(CDC_C, '0);
  endtask

  // Fabric reset in one rx_clk cycle of a transfer
  task automatic fabric_reset_trial(int offset, logic write);
    logic [31:0] prior;
    logic [31:0] pending;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] b_value;
    logic [31:0] allowed_old;
    logic [31:0] allowed_new;
    logic [31:0] rdata;
    logic [31:0] pending_data;
    resp_t       resp;
    resp_t       first_resp;
    int          waits;
    int          pending_waits;

    prior   = 32'h1000 + 32'(offset + 8);
    pending = 32'h2000 + 32'(offset + 8);
    first   = 32'h3000 + 32'(offset + 8);
    last    = 32'h5000 + 32'(offset + 8);
    b_value = 32'h0A00 + 32'(offset + 8);
    first_resp = RESP_ABORTED;
    wait_core_visible();
    write_okay(CDC_A, prior);
    write_okay(CDC_B, b_value);

    fork
      begin
        if (write) ahb_word(1'b1, CDC_A, pending, WORD, 1'b0, resp, pending_data, pending_waits);
        else       ahb_word(1'b0, CDC_B, JUNK, WORD, 1'b0, resp, pending_data, pending_waits);
      end
      begin
        wait (master_started);
        if (offset < 0) begin
          #(HCLK_PS / 4);
        end else begin
          @(posedge hclk);
          repeat (offset) @(posedge rx_clk);
          #(rx_period_ps / 4);
        end
        hresetn = 1'b0;
        repeat (FABRIC_RESET + 1) @(posedge hclk);
        #(SKEW_PS) hresetn = 1'b1;
        if (master_busy) fail($sformatf("fabric reset at offset %0d: master still busy", offset));
        else ahb_word(1'b1, CDC_A, first, WORD, 1'b1, first_resp, rdata, waits);
      end
    join

    if (resp == RESP_OKAY && !write && pending_data !== b_value)
      fail($sformatf("fabric reset at offset %0d: read of B completed with 0x%08h", offset, pending_data));
    if (resp == RESP_ERROR)
      fail($sformatf("fabric reset at offset %0d: interrupted transfer answered ERROR", offset));

    count_outcome({"fabric reset: pending ", write ? "write " : "read ", resp_name(resp)});
    count_outcome({"fabric reset: first-cycle write ", resp_name(first_resp)});

    // Next access and stray writes
    if (first_resp == RESP_OKAY) begin
      allowed_old = first;
      allowed_new = first;
    end else if (write && resp == RESP_OKAY) begin
      allowed_old = pending;
      allowed_new = pending;
    end else begin
      allowed_old = prior;
      allowed_new = write ? pending : prior;
    end
    if (first_resp == RESP_ABORTED) fail($sformatf("fabric reset at offset %0d: first access got no response", offset));
    wait_core_visible();
    read_value(CDC_A, rdata);
    if (rdata !== allowed_old && rdata !== allowed_new)
      fail($sformatf("fabric reset at offset %0d: A reads 0x%08h after a first-cycle write answered %s",
                     offset, rdata, resp_name(first_resp)));
    write_okay(CDC_A, last);
    repeat (SETTLE_CYCLES) @(posedge rx_clk);
    read_check(CDC_A, last, $sformatf("A after a fabric reset at offset %0d", offset));
    read_check(CDC_B, b_value, $sformatf("B after a fabric reset at offset %0d", offset));
  endtask

  // Both resets in one cycle of a transfer
  task automatic both_reset_trial(int offset, logic fabric_first, logic per_rx);
    logic [31:0] value;
    logic [31:0] c_value;
    logic [31:0] rdata;
    logic [31:0] pending_data;
    resp_t       resp;
    resp_t       c_resp;
    resp_t       b_resp;
    int          waits;
    int          pending_waits;

    value   = 32'h7000 + 32'(offset + 8);
    c_value = 32'h0200 + 32'(offset + 8);
    c_resp  = RESP_ABORTED;
    b_resp  = RESP_ABORTED;
    core_released   = 1'b0;
    fabric_released = 1'b0;
    settle();

    fork
      ahb_word(1'b1, CDC_A, value, WORD, 1'b0, resp, pending_data, pending_waits);
      begin
        wait (master_started);
        trial_delay(offset, per_rx);
        rx_rst_n = 1'b0;
        hresetn  = 1'b0;
        fork
          begin
            repeat (fabric_first ? CORE_RESET + 17 : CORE_RESET + 1) @(posedge rx_clk);
            #(SKEW_PS) rx_rst_n = 1'b1;
            core_released = 1'b1;
          end
          begin
            repeat (fabric_first ? FABRIC_RESET + 1 : FABRIC_RESET + 9) @(posedge hclk);
            #(SKEW_PS) hresetn = 1'b1;
            fabric_released = 1'b1;
          end
        join_none
        wait (fabric_released);
        if (master_busy) begin
          fail($sformatf("both resets at offset %0d: master still busy", offset));
        end else begin
          ahb_word(1'b1, CDC_C, c_value, WORD, 1'b1, c_resp, rdata, waits);
          if (!core_released && c_resp != RESP_ERROR)
            fail($sformatf("both resets at offset %0d: write with the core in reset answered %s",
                           offset, resp_name(c_resp)));
        end
        if (fabric_first) begin
          wait (core_released);
          if (master_busy) fail($sformatf("both resets at offset %0d: access pending at the core release", offset));
          else ahb_word(1'b1, CDC_B, 32'h0000_0BBB, WORD, 1'b1, b_resp, rdata, waits);
        end
        wait (core_released && fabric_released);
      end
    join

    count_outcome({"both resets: first-cycle write ", fabric_first ? "(core in reset) " : "", resp_name(c_resp)});
    if (fabric_first) count_outcome({"both resets: write after the core release ", resp_name(b_resp)});
    settle();
    read_check(CDC_A, {16'h0, TAP1_RESET}, $sformatf("A after both resets at offset %0d", offset));
    if (c_resp == RESP_OKAY)
      read_check(CDC_C, c_value, $sformatf("C written OKAY after both resets at offset %0d", offset));
    else
      read_check(CDC_C, '0, $sformatf("C not written after both resets at offset %0d", offset));
    if (b_resp == RESP_OKAY)
      read_check(CDC_B, 32'h0000_0BBB, $sformatf("B written OKAY after both resets at offset %0d", offset));
    else
      read_check(CDC_B, {16'h0, LVL7_RESET}, $sformatf("B not written after both resets at offset %0d", offset));
    write_okay(CDC_A, value);
    read_check(CDC_A, value, $sformatf("A rewritten after both resets at offset %0d", offset));
    write_okay(CDC_C, '0);
    write_okay(CDC_B, {16'h0, LVL7_RESET});
  endtask

  task automatic test_cdc();
    resp_t       resp;
    logic [31:0] rdata;
    int          waits;

    // Undisturbed transfer length
    wait_core_visible();
    ahb_word(1'b1, CDC_A, 32'h0000_0F0F, WORD, 1'b0, resp, rdata, waits);
    if (resp != RESP_OKAY) abort_run("undisturbed write to A failed");
    transfer_hclk = waits + 1;
    transfer_rx   = (transfer_hclk * HCLK_PS + rx_period_ps - 1) / rx_period_ps;
    $display("cdc: a write to lane 7 takes %0d hclk cycles (%0d rx_clk cycles)", transfer_hclk, transfer_rx);

    for (int offset = -1; offset <= transfer_hclk + 1; offset++) core_reset_trial(offset, 1'b0);
    for (int offset = 0; offset <= transfer_rx + 1; offset++) core_reset_trial(offset, 1'b1);
    for (int offset = -1; offset <= transfer_rx + 1; offset++) fabric_reset_trial(offset, 1'b1);
    for (int offset = -1; offset <= transfer_rx + 1; offset++) fabric_reset_trial(offset, 1'b0);
    for (int offset = -1; offset <= transfer_hclk + 1; offset++) both_reset_trial(offset, offset[0], 1'b0);
    for (int offset = 0; offset <= transfer_rx + 1; offset++) both_reset_trial(offset, offset[0], 1'b1);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    #1;
    if (!$value$plusargs("test=%s", test_name)) abort_run("no +test=NAME given");
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    $display("%s: rx_clk %0d ps, hclk %0d ps", test_name, rx_period_ps, HCLK_PS);

    case (test_name)
      "workload", "reflect", "extremes", "gaps", "resets", "adapt", "regs", "laneerase",
      "lock": begin
        test_vectors(test_name);
      end
      // Recovery cases, generated at run time into the folder given by +cases
      "burst", "burst_mu3", "los_noise", "los_stuck", "los60", "los60_mu3", "los100",
      "los100_mu3", "los60_long", "los60_long_mu3", "los100_long", "los100_long_mu3",
      "los_m40", "los_p40", "los_m40_mu3", "los_p40_mu3", "los_near40", "los_near_m40_mu3",
      "los_wave_m32", "los_wave_p32", "los_wave_m32_mu3", "los_wave_p32_mu3", "los_sparse_p40",
      "los_sparse_m40_mu3", "los_square_p16", "los_square_p16_mu3": begin
        test_vectors(test_name);
      end
      // Convergence cases, generated at run time into the folder given by +cases
      "converge", "rechannel": begin
        test_vectors(test_name);
      end
      "ahb", "unmapped", "cdc": begin
        watchdog_ps = test_name == "cdc" ? 64'd150_000_000 : 64'd60_000_000;
        power_on_reset();
        monitor_on = 1'b1;
        quiet_mode = 1'b1;
        fork
          run_cycles(32'h7FFF_FFFF);
        join_none
        case (test_name)
          "ahb":      test_ahb();
          "unmapped": test_unmapped();
          default:    test_cdc();
        endcase
      end
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
