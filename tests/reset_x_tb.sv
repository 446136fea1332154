`timescale 1ns / 1ps

module reset_x_tb;

  import mtr_pkg::*;

  localparam real CORE_PERIOD = 0.68;
  localparam real APB_PERIOD = 10.0;
  localparam int CONTROLS = 3 * PORTS + 2 + SCAN_CHAINS;
  localparam int QUALIFIED = 3 * PORTS + 1;

  // clocks and resets
  logic core_clk = 0;
  logic apb_pclk = 0;
  logic core_rst_n = 0;
  logic apb_presetn = 0;

  // APB idle
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // functional mode
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // router ports: 0..3 array north, east, south, west; 4..7 local in the same order
  logic [PORTS-1:0] in_valid = '0;
  logic [DATA_BITS-1:0] in_data [PORTS] = '{default: '0};
  logic [STREAM_BITS-1:0] in_stream [PORTS] = '{default: '0};
  logic [PORTS-1:0] in_last = '0;
  wire [PORTS-1:0] in_credit;
  wire [STREAM_BITS-1:0] in_credit_stream [PORTS];
  wire [PORTS-1:0] out_valid;
  wire [DATA_BITS-1:0] out_data [PORTS];
  wire [STREAM_BITS-1:0] out_stream [PORTS];
  wire [PORTS-1:0] out_last;
  logic [PORTS-1:0] out_credit = '0;
  logic [STREAM_BITS-1:0] out_credit_stream [PORTS] = '{default: '0};

  dodger_mtr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .array_north_in_valid(in_valid[0]),
    .array_north_in_data(in_data[0]),
    .array_north_in_stream(in_stream[0]),
    .array_north_in_last(in_last[0]),
    .array_north_in_credit(in_credit[0]),
    .array_north_in_credit_stream(in_credit_stream[0]),
    .array_north_out_valid(out_valid[0]),
    .array_north_out_data(out_data[0]),
    .array_north_out_stream(out_stream[0]),
    .array_north_out_last(out_last[0]),
    .array_north_out_credit(out_credit[0]),
    .array_north_out_credit_stream(out_credit_stream[0]),
    .array_east_in_valid(in_valid[1]),
    .array_east_in_data(in_data[1]),
    .array_east_in_stream(in_stream[1]),
    .array_east_in_last(in_last[1]),
    .array_east_in_credit(in_credit[1]),
    .array_east_in_credit_stream(in_credit_stream[1]),
    .array_east_out_valid(out_valid[1]),
    .array_east_out_data(out_data[1]),
    .array_east_out_stream(out_stream[1]),
    .array_east_out_last(out_last[1]),
    .array_east_out_credit(out_credit[1]),
    .array_east_out_credit_stream(out_credit_stream[1]),
    .array_south_in_valid(in_valid[2]),
    .array_south_in_data(in_data[2]),
    .array_south_in_stream(in_stream[2]),
    .array_south_in_last(in_last[2]),
    .array_south_in_credit(in_credit[2]),
    .array_south_in_credit_stream(in_credit_stream[2]),
    .array_south_out_valid(out_valid[2]),
    .array_south_out_data(out_data[2]),
    .array_south_out_stream(out_stream[2]),
    .array_south_out_last(out_last[2]),
    .array_south_out_credit(out_credit[2]),
    .array_south_out_credit_stream(out_credit_stream[2]),
    .array_west_in_valid(in_valid[3]),
    .array_west_in_data(in_data[3]),
    .array_west_in_stream(in_stream[3]),
    .array_west_in_last(in_last[3]),
    .array_west_in_credit(in_credit[3]),
    .array_west_in_credit_stream(in_credit_stream[3]),
    .array_west_out_valid(out_valid[3]),
    .array_west_out_data(out_data[3]),
    .array_west_out_stream(out_stream[3]),
    .array_west_out_last(out_last[3]),
    .array_west_out_credit(out_credit[3]),
    .array_west_out_credit_stream(out_credit_stream[3]),
    .local_north_in_valid(in_valid[4]),
    .local_north_in_data(in_data[4]),
    .local_north_in_stream(in_stream[4]),
    .local_north_in_last(in_last[4]),
    .local_north_in_credit(in_credit[4]),
    .local_north_in_credit_stream(in_credit_stream[4]),
    .local_north_out_valid(out_valid[4]),
    .local_north_out_data(out_data[4]),
    .local_north_out_stream(out_stream[4]),
    .local_north_out_last(out_last[4]),
    .local_north_out_credit(out_credit[4]),
    .local_north_out_credit_stream(out_credit_stream[4]),
    .local_east_in_valid(in_valid[5]),
    .local_east_in_data(in_data[5]),
    .local_east_in_stream(in_stream[5]),
    .local_east_in_last(in_last[5]),
    .local_east_in_credit(in_credit[5]),
    .local_east_in_credit_stream(in_credit_stream[5]),
    .local_east_out_valid(out_valid[5]),
    .local_east_out_data(out_data[5]),
    .local_east_out_stream(out_stream[5]),
    .local_east_out_last(out_last[5]),
    .local_east_out_credit(out_credit[5]),
    .local_east_out_credit_stream(out_credit_stream[5]),
    .local_south_in_valid(in_valid[6]),
    .local_south_in_data(in_data[6]),
    .local_south_in_stream(in_stream[6]),
    .local_south_in_last(in_last[6]),
    .local_south_in_credit(in_credit[6]),
    .local_south_in_credit_stream(in_credit_stream[6]),
    .local_south_out_valid(out_valid[6]),
    .local_south_out_data(out_data[6]),
    .local_south_out_stream(out_stream[6]),
    .local_south_out_last(out_last[6]),
    .local_south_out_credit(out_credit[6]),
    .local_south_out_credit_stream(out_credit_stream[6]),
    .local_west_in_valid(in_valid[7]),
    .local_west_in_data(in_data[7]),
    .local_west_in_stream(in_stream[7]),
    .local_west_in_last(in_last[7]),
    .local_west_in_credit(in_credit[7]),
    .local_west_in_credit_stream(in_credit_stream[7]),
    .local_west_out_valid(out_valid[7]),
    .local_west_out_data(out_data[7]),
    .local_west_out_stream(out_stream[7]),
    .local_west_out_last(out_last[7]),
    .local_west_out_credit(out_credit[7]),
    .local_west_out_credit_stream(out_credit_stream[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // the APB clock starts a third of a core period late, so that the two clocks have no common edges
  initial begin
    #(CORE_PERIOD / 3.0);
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // outputs by name, each with the cycles in which it held X or Z and the first time it did
  string control_names [CONTROLS];
  int    control_unknown [CONTROLS] = '{default: 0};
  realtime control_first [CONTROLS];
  string qualified_names [QUALIFIED];
  int    qualified_unknown [QUALIFIED] = '{default: 0};
  int    qualified_while_valid [QUALIFIED] = '{default: 0};

  function automatic string port_name(int port);
    string kinds [2] = '{"array", "local"};
    string edges [4] = '{"north", "east", "south", "west"};
    return {kinds[port / EDGES], "_", edges[port % EDGES]};
  endfunction

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      control_names[3 * port] = {port_name(port), "_out_valid"};
      control_names[3 * port + 1] = {port_name(port), "_out_last"};
      control_names[3 * port + 2] = {port_name(port), "_in_credit"};
      qualified_names[3 * port] = {port_name(port), "_out_data"};
      qualified_names[3 * port + 1] = {port_name(port), "_out_stream"};
      qualified_names[3 * port + 2] = {port_name(port), "_in_credit_stream"};
    end
    control_names[3 * PORTS] = "apb_pready";
    control_names[3 * PORTS + 1] = "apb_pslverr";
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      control_names[3 * PORTS + 2 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    qualified_names[3 * PORTS] = "apb_prdata";
  end

  function automatic void note_control(int index, logic value);
    if ($isunknown(value)) begin
      if (control_unknown[index] == 0) begin
        control_first[index] = $realtime;
      end
      control_unknown[index]++;
    end
  endfunction

  // a data output may be X while its valid or credit is 0, and must be known while it is 1
  function automatic void note_qualified(int index, logic qualifier, logic [DATA_BITS-1:0] value);
    if ($isunknown(value)) begin
      qualified_unknown[index]++;
      if (qualifier !== 1'b0) begin
        qualified_while_valid[index]++;
      end
    end
  endfunction

  // core outputs read mid-cycle from the first core cycle after release
  bit core_watch = 0;
  bit apb_watch = 0;
  int core_cycles = 0;
  int apb_cycles = 0;

  // gate enables and the control flops behind the gates of the port inputs, added by the probes bound below
  localparam int GATED = PORTS * (2 * DATA_BITS / 64 + 1);
  string   gated_names [GATED];
  int      gated_unknown [GATED] = '{default: 0};
  realtime gated_first [GATED];
  int      gated_count = 0;

  function automatic int add_gated(string name);
    if (gated_count < GATED) begin
      gated_names[gated_count] = name;
    end
    gated_count++;
    return gated_count - 1;
  endfunction

  function automatic void note_gated(int index, logic value);
    if (core_watch && index < GATED && $isunknown(value)) begin
      if (gated_unknown[index] == 0) begin
        gated_first[index] = $realtime;
      end
      gated_unknown[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_cycles++;
      for (int port = 0; port < PORTS; port++) begin
        note_control(3 * port, out_valid[port]);
        note_control(3 * port + 1, out_last[port]);
        note_control(3 * port + 2, in_credit[port]);
        note_qualified(3 * port, out_valid[port], out_data[port]);
        note_qualified(3 * port + 1, out_valid[port], DATA_BITS'(out_stream[port]));
        note_qualified(3 * port + 2, in_credit[port], DATA_BITS'(in_credit_stream[port]));
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        note_control(3 * PORTS + 2 + chain, scan_out[chain]);
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_watch) begin
      apb_cycles++;
      note_control(3 * PORTS, apb_pready);
      note_control(3 * PORTS + 1, apb_pslverr);
      note_qualified(3 * PORTS, apb_pready, DATA_BITS'(apb_prdata));
    end
  end

  // A bad input is given by plusargs: a reset held for zero cycles is never asserted, x_input names an input
  // that goes to X once both resets are released, and gates_closed holds the port gates closed.
  initial begin
    automatic int core_reset_cycles = 32;
    automatic int apb_reset_cycles = 8;
    automatic int run_cycles = 800;
    automatic string x_input = "";
    automatic int failures = 0;

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($value$plusargs("x_input=%s", x_input));
    if (core_reset_cycles == 0) begin
      core_rst_n = 1;
    end
    if (apb_reset_cycles == 0) begin
      apb_presetn = 1;
    end

    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
        @(negedge core_clk);
        core_watch = 1;
      end
      begin
        repeat (apb_reset_cycles) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1;
        @(negedge apb_pclk);
        apb_watch = 1;
      end
    join

    case (x_input)
      "": ;
      "apb_psel": apb_psel = 1'bx;
      "array_north_in_valid": in_valid[0] = 1'bx;
      "array_north_out_credit": out_credit[0] = 1'bx;
      "scan_en": scan_en = 1'bx;
      "scan_mode": scan_mode = 1'bx;
      default: $fatal(1, "x_input %s is not one of apb_psel, array_north_in_valid, array_north_out_credit, scan_en, scan_mode",
                      x_input);
    endcase
    if (x_input != "") begin
      $display("%s driven to X at %0.2f ns", x_input, $realtime);
    end
    if ($test$plusargs("ports_disabled")) begin
      $display("every port enable held at 0 from time 0");
    end
    if ($test$plusargs("gates_closed")) begin
      $display("every port gate enable held at 0 from time 0");
    end

    repeat (run_cycles) @(posedge core_clk);

    for (int index = 0; index < CONTROLS; index++) begin
      if (control_unknown[index] != 0) begin
        failures++;
        $display("FAIL %s: X or Z in %0d cycles, first at %0.2f ns", control_names[index], control_unknown[index],
                 control_first[index]);
      end
    end
    $display("%0d control outputs read in %0d core and %0d APB cycles after release, %0d with X or Z", CONTROLS,
             core_cycles, apb_cycles, failures);

    for (int index = 0; index < QUALIFIED; index++) begin
      if (qualified_while_valid[index] != 0) begin
        failures++;
        $display("FAIL %s: X or Z in %0d cycles while its valid, credit or ready was not 0", qualified_names[index],
                 qualified_while_valid[index]);
      end else if (qualified_unknown[index] != 0) begin
        $display("%s: X or Z in %0d cycles, all with its valid, credit or ready at 0", qualified_names[index],
                 qualified_unknown[index]);
      end
    end

    begin
      automatic int gated_failures = 0;
      for (int index = 0; index < GATED; index++) begin
        if (gated_unknown[index] != 0) begin
          gated_failures++;
          $display("FAIL %s: X or Z in %0d cycles, first at %0.2f ns", gated_names[index], gated_unknown[index],
                   gated_first[index]);
        end
      end
      $display("%0d gate enables and gated control flops read in %0d core cycles after release, %0d with X or Z",
               gated_count, core_cycles, gated_failures);
      if (gated_count != GATED) begin
        $display("FAIL %0d gate probes found, %0d expected", gated_count, GATED);
        gated_failures++;
      end
      failures += gated_failures;
    end

    if (failures == 0 && core_cycles > 0 && apb_cycles > 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d signals", failures);
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule

// Each port input's gate enable, and the write and read enables that its SRAM wrappers take on the gated clock.
// The ports_disabled state holds the port enable at 0 from time 0, so that only the reset term can open the gate.
module reset_x_gate_probe
  import mtr_pkg::*;
#(
  parameter int BANKS = DATA_BITS / 64
) (
  input logic             clk,
  input logic             gate_enable,
  input logic [BANKS-1:0] write_enable,
  input logic [BANKS-1:0] read_enable
);

  string name;
  int    first;

  initial begin
    if ($test$plusargs("ports_disabled")) begin
      force mtr_port_input.u_ingress.port_enable = 1'b0;
    end
    if ($test$plusargs("gates_closed")) begin
      force mtr_port_input.gate_enable = 1'b0;
    end

    // reset_x_tb.dut.u_port_<edge>.u_<kind>.u_gate_probe
    name = $sformatf("%m");
    name = name.substr(15, name.len() - 14);
    first = reset_x_tb.add_gated({name, " gate enable"});
    for (int bank = 0; bank < BANKS; bank++) begin
      void'(reset_x_tb.add_gated($sformatf("%s bank %0d write enable", name, bank)));
      void'(reset_x_tb.add_gated($sformatf("%s bank %0d read enable", name, bank)));
    end
  end

  // the enables are launched on the falling edge, the gate enable on the rising one
  always @(negedge clk) begin
    reset_x_tb.note_gated(first, gate_enable);
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      reset_x_tb.note_gated(first + 1 + 2 * bank, write_enable[bank]);
      reset_x_tb.note_gated(first + 2 + 2 * bank, read_enable[bank]);
    end
  end

endmodule

bind mtr_port_input reset_x_gate_probe u_gate_probe (
  .clk(clk),
  .gate_enable(gate_enable),
  .write_enable({banks[3].u_sram.write_enable_q, banks[2].u_sram.write_enable_q, banks[1].u_sram.write_enable_q,
                 banks[0].u_sram.write_enable_q}),
  .read_enable({banks[3].u_sram.read_enable_q, banks[2].u_sram.read_enable_q, banks[1].u_sram.read_enable_q,
                banks[0].u_sram.read_enable_q})
);
