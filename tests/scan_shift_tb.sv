module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10ns;
  localparam int MARGIN = 128;
  localparam int SETTLE = 2;

  // ports
  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         road_ready;
  logic         fit_valid;
  logic         fit_last;
  logic [127:0] fit_data;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // functional inputs are held idle, resets inactive
  hsel dut (
    .clk         (clk),
    .ctrl_phase  (1'b0),
    .rst_n       (1'b1),
    .ctrl_rst_n  (1'b1),
    .road_valid  (1'b0),
    .road_ready  (road_ready),
    .road_data   (64'd0),
    .hit_valid   (1'b0),
    .hit_data    (128'd0),
    .fit_valid   (fit_valid),
    .fit_last    (fit_last),
    .fit_data    (fit_data),
    .fit_ready   (1'b0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (16'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (16'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // chain table from the netlist
  int source [CHAINS];
  int length [CHAINS];
  int inverting [CHAINS];
  int inverters [CHAINS];
  bit listed [CHAINS];
  int flops = -1;
  int on_chains = -1;
  int synchronizer = -1;
  int synchronizer_on_chains = -1;
  int spare = -1;
  int spare_used = -1;
  int spare_on_chains = -1;
  int outside = -1;
  int shared = -1;

  function automatic bit read_table(string path);
    int file;
    string line;
    string key;
    int index;
    int values [4];
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("no chain table %s", path);
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d source %d length %d inverting %d inverters %d",
                  index, values[0], values[1], values[2], values[3]) == 5) begin
        if (index < 0 || index >= CHAINS) begin
          $display("chain table names chain %0d", index);
          return 0;
        end
        source[index] = values[0];
        length[index] = values[1];
        inverting[index] = values[2];
        inverters[index] = values[3];
        listed[index] = 1'b1;
      end else if ($sscanf(line, "%s %d", key, value) == 2) begin
        case (key)
          "flops": flops = value;
          "on_chains": on_chains = value;
          "synchronizer": synchronizer = value;
          "synchronizer_on_chains": synchronizer_on_chains = value;
          "spare": spare = value;
          "spare_used": spare_used = value;
          "spare_on_chains": spare_on_chains = value;
          "outside": outside = value;
          "shared": shared = value;
          default: begin
            $display("unknown line in chain table: %s", line);
            return 0;
          end
        endcase
      end else if (line != "\n") begin
        $display("unparsed line in chain table: %s", line);
        return 0;
      end
    end
    $fclose(file);
    foreach (listed[chain]) begin
      if (!listed[chain]) begin
        $display("chain table lacks chain %0d", chain);
        return 0;
      end
    end
    if (flops < 0 || on_chains < 0 || synchronizer < 0 || synchronizer_on_chains < 0 || spare < 0
        || spare_used < 0 || spare_on_chains < 0 || outside < 0 || shared < 0) begin
      $display("chain table lacks the flip-flop counts");
      return 0;
    end
    return 1;
  endfunction

  // stimulus and response, index k is the k-th shift
  bit   pattern [CHAINS][];
  logic seen [CHAINS][];
  int   shifts;

  function automatic bit shifted_out(int chain, int delay, bit invert, int first);
    for (int k = first; k <= shifts; k++) begin
      if (seen[chain][k] !== (pattern[chain][k - delay + 1] ^ invert)) return 0;
    end
    return 1;
  endfunction

  int passed = 0;
  int failed = 0;

  task automatic verdict(bit ok, string text);
    $display("%s %s", text, ok ? "PASS" : "FAIL");
    if (ok) passed++;
    else failed++;
  endtask

  initial begin
    string path;
    int longest;
    int shortest;
    int total;
    bit [63:0] state [CHAINS];

    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    if (!read_table(path)) begin
      $display("0 passed, 1 failed");
      $display("BENCH FAIL");
      $fatal(1, "no usable chain table");
    end

    longest = 0;
    foreach (length[chain]) longest = (length[chain] > longest) ? length[chain] : longest;
    shifts = longest + MARGIN;
    foreach (pattern[chain]) begin
      pattern[chain] = new[shifts + 1];
      seen[chain] = new[shifts + 1];
      state[chain] = 64'h9e37_79b9_7f4a_7c15 * (chain + 1);
      for (int k = 1; k <= shifts; k++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 7;
        state[chain] ^= state[chain] << 17;
        pattern[chain][k] = state[chain][0];
      end
    end

    // The gated clocks are unknown until their latches first see the clock low, so a
    // few edges pass before the counted shifts.
    repeat (SETTLE) @(negedge clk);
    foreach (pattern[chain]) scan_in[chain] = pattern[chain][1];
    for (int k = 1; k <= shifts; k++) begin
      @(negedge clk);
      foreach (seen[chain]) seen[chain][k] = scan_out[chain];
      if (k < shifts) begin
        foreach (pattern[chain]) scan_in[chain] = pattern[chain][k + 1];
      end
    end

    // each chain against its own table row
    foreach (length[chain]) begin
      bit invert;
      string text;
      int found;
      bit found_invert;
      invert = (inverting[chain] + inverters[chain]) % 2;
      text = $sformatf("chain %2d  %4d flops  %s", chain, length[chain], invert ? "inverting" : "direct   ");
      if (source[chain] != chain) begin
        text = {text, source[chain] < 0 ? "  no path from a scan input"
                                        : $sformatf("  starts at scan_in[%0d]", source[chain])};
        verdict(0, text);
      end else if (length[chain] == 0) begin
        verdict(0, {text, "  empty"});
      end else if (shifted_out(chain, length[chain], invert, length[chain])) begin
        verdict(1, {text, $sformatf("  %0d bits out after %0d shifts", shifts - length[chain] + 1,
                                    length[chain])});
      end else begin
        found = -1;
        for (int delay = 1; delay <= shifts - MARGIN / 2 && found < 0; delay++) begin
          for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
            if (shifted_out(chain, delay, polarity[0], delay)) begin
              found = delay;
              found_invert = polarity[0];
            end
          end
        end
        if (found < 0) text = {text, "  pattern not seen at scan_out"};
        else text = {text, $sformatf("  pattern seen after %0d shifts, %s", found,
                                     found_invert ? "inverting" : "direct")};
        verdict(0, text);
      end
    end

    // balance and coverage
    longest = 0;
    shortest = length[0];
    total = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
      total += length[chain];
    end
    verdict(longest - shortest <= 1, $sformatf("balance   %0d to %0d flops a chain", shortest, longest));
    verdict(total == on_chains && on_chains + synchronizer + spare == flops && outside == 0 && shared == 0
            && synchronizer_on_chains == 0 && spare_on_chains == 0,
            $sformatf("coverage  %0d of %0d flip-flops on chains, %0d in the reset synchronizers, %0d spares (%0d used, %0d on chains), %0d elsewhere, %0d on two chains",
                      on_chains, flops, synchronizer, spare, spare_used, spare_on_chains, outside, shared));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
