// Snapshot handshake of lzc_counters and lzc_ahb_regs under short resets of one domain
module lzc_snapshot_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_NS = 0.909;
  localparam real HCLK_NS = 2.5;
  localparam int TRIALS = 2400;
  localparam int ERROR_LIMIT = 20;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_reset_pin = 1'b0;
  logic hresetn = 1'b0;
  real  hclk_delay = 0.0;

  // top's core reset path
  logic core_rst_n_synced;
  logic core_rst_n_central;

  lzc_reset_sync u_reset_central (
    .clk       (core_clk),
    .arst_n    (core_reset_pin),
    .scan_mode (1'b0),
    .rst_n     (core_rst_n_synced)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n_central <= core_rst_n_synced;
  end

  // counters and register bank
  logic         scan_en = 1'b0;
  logic         line_written = 1'b0;
  logic         line_raw = 1'b0;
  logic         line_read = 1'b0;
  logic         decode_error = 1'b0;
  logic         snapshot_request;
  logic         snapshot_ack;
  logic         reset_echo;
  logic [127:0] snapshot;
  logic         compress_enable;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  // Each wire between the domains has its own delay of up to 900 ps, drawn again for every trial, as the
  // constraints allow 909 ps.
  real  request_delay = 0.0;
  real  central_delay = 0.0;
  real  ack_delay = 0.0;
  wire  request_wire;
  wire  central_wire;
  wire  ack_wire;

  assign #(request_delay) request_wire = snapshot_request;
  assign #(central_delay) central_wire = core_rst_n_central;
  assign #(ack_delay) ack_wire = snapshot_ack;

  lzc_counters u_counters (
    .clk          (core_clk),
    .rst_n        (core_rst_n_central),
    .snapshot_ack (ack_wire),
    .*
  );

  lzc_ahb_regs u_regs (
    .core_rst_n       (central_wire),
    .snapshot_request (request_wire),
    .*
  );

  // clocks
  // Each trial stretches one hclk high phase by a random amount, which moves hclk against core_clk.
  always #(CORE_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(HCLK_NS * $urandom_range(0, 999) / 1000.0);
    forever begin
      #(HCLK_NS / 2.0) hclk = 1'b1;
      #(HCLK_NS / 2.0 + hclk_delay) hclk = 1'b0;
      hclk_delay = 0.0;
    end
  end

  // counts
  int      errors = 0;
  int      copies = 0;
  int      torn_copies [4] = '{0, 0, 0, 0};
  int      core_resets = 0;
  int      core_resets_on_request = 0;
  int      last_reset = 0;
  int      bus_resets [1:3] = '{0, 0, 0};
  int      error_seen_sets = 0;
  int      snapshot_changes = 0;
  bit      checking = 0;
  bit      watch_error_seen = 0;
  bit      count_errors = 1;
  bit      error_pulse = 0;
  realtime last_change = -100.0;
  realtime last_copy = -100.0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      $fatal(1, "BENCH FAIL: %0d errors", errors);
  endfunction

  // events of the collectors, one a cycle at most for each counter
  always @(negedge core_clk) begin
    line_written <= $urandom_range(0, 3) != 0;
    line_raw <= $urandom_range(0, 3) == 0;
    line_read <= $urandom_range(0, 2) != 0;
    decode_error <= error_pulse || (count_errors && $urandom_range(0, 15) == 0);
  end

  // copy timing
  // RTL copies a whole snapshot in any case, so we check that none is copied within a core cycle of a
  // change. An edge counts as a copy wherever the request differs from the acknowledge while the bank is
  // out of hresetn and sees the core running, which covers every edge at which the bank may copy.
  always @(snapshot) begin
    if (checking) begin
      snapshot_changes++;
      if ($realtime - last_copy < CORE_NS)
        fail($sformatf("snapshot changed %0.3f ns after a copy", $realtime - last_copy));
    end
    last_change = $realtime;
  end

  always @(posedge hclk) begin
    if (checking && hresetn && u_regs.load && u_regs.core_running) begin
      copies++;
      last_copy = $realtime;
      if ($realtime - last_change < CORE_NS) begin
        torn_copies[last_reset]++;
        fail($sformatf("copy taken %0.3f ns after the snapshot changed", $realtime - last_change));
      end
    end
  end

  // error_seen after a core reset
  always @(posedge hclk) begin
    #0.01;
    if (watch_error_seen && u_regs.error_seen_q === 1'b1) begin
      error_seen_sets++;
      watch_error_seen = 0;
      fail("error_seen set after a core reset, with no decode error since it was cleared");
    end
  end

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // one AHB-Lite word write, address phase then data phase
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(posedge hclk);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge hclk);
  endtask

  // core reset of four cycles plus 0 to 900 ps, from a random phase
  task automatic core_reset_trial();
    // a decode error or more, copied, then error_seen cleared
    count_errors = 1;
    @(posedge core_clk);
    error_pulse = 1;
    @(posedge core_clk);
    error_pulse = 0;
    hclk_cycles($urandom_range(2, 10));
    count_errors = 0;
    hclk_cycles(20);
    if (u_regs.error_seen_q !== 1'b1 || u_regs.decode_errors_q == 0)
      fail("no decode error copied before the core reset");
    ahb_write(12'h008, 32'h2);
    #0.01;
    if (u_regs.error_seen_q !== 1'b0)
      fail("error_seen not cleared by a write of 1");
    watch_error_seen = 1;

    core_cycles($urandom_range(0, 12));
    #($urandom_range(0, 908) / 1000.0);
    if (snapshot_request === 1'b1)
      core_resets_on_request++;
    last_reset = 0;
    core_reset_pin = 1'b0;
    #(4.0 * CORE_NS + $urandom_range(0, 900) / 1000.0);
    core_reset_pin = 1'b1;
    core_resets++;
    hclk_cycles(24);
    watch_error_seen = 0;
  endtask

  // hresetn asserted and released on hclk edges, low for the given number of edges
  task automatic bus_reset_trial(int edges);
    hclk_cycles($urandom_range(1, 8));
    #0.2;
    last_reset = edges;
    hresetn = 1'b0;
    hclk_cycles(edges);
    #0.2;
    hresetn = 1'b1;
    bus_resets[edges]++;
    hclk_cycles(20);
  endtask

  initial begin
    int kind;

    // power-up
    hclk_cycles(6);
    #0.2 hresetn = 1'b1;
    core_cycles(20);
    #0.3 core_reset_pin = 1'b1;
    hclk_cycles(40);
    ahb_write(12'h004, 32'h3);
    checking = 1;

    for (int trial = 0; trial < TRIALS; trial++) begin
      @(negedge hclk);
      hclk_delay = HCLK_NS * $urandom_range(0, 999) / 1000.0;
      request_delay = $urandom_range(0, 900) / 1000.0;
      central_delay = $urandom_range(0, 900) / 1000.0;
      ack_delay = $urandom_range(0, 900) / 1000.0;
      kind = $urandom_range(0, 5);
      if (kind < 3)
        core_reset_trial();
      else
        bus_reset_trial(kind - 2);
    end

    $display("%0d core resets, %0d of them while the request was 1, and hresetn of 1, 2 and 3 edges: %0d, %0d, %0d",
             core_resets, core_resets_on_request, bus_resets[1], bus_resets[2], bus_resets[3]);
    $display("%0d copies and %0d snapshot changes", copies, snapshot_changes);
    $display("copies within a core cycle of a change: %0d after a core reset, %0d, %0d and %0d after hresetn",
             torn_copies[0], torn_copies[1], torn_copies[2], torn_copies[3]);
    $display("error_seen set by a core reset: %0d", error_seen_sets);
    if (copies < TRIALS)
      fail("fewer copies than trials, so the handshake stalled");
    if (errors != 0)
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "BENCH FAIL: watchdog at %0.1f ns", $realtime);
  end

endmodule
