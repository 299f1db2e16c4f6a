// Writes each output port of the bench's DUT to a file whenever the port's value changes.
`timescale 1ps/1ps

module port_trace;

  integer trace;
  bit     opened;
  longint core_edges;
  longint ring_edges;

  // TRACE FILE
  initial begin
    string path;
    core_edges = 0;
    ring_edges = 0;
    opened = 0;
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "port_trace: no +port_trace file given");
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "port_trace: cannot write %s", path);
    $fdisplay(trace, "port col_ready %0d", $bits(plover_spw_tb.dut.col_ready));
    $fdisplay(trace, "port axi_awid %0d", $bits(plover_spw_tb.dut.axi_awid));
    $fdisplay(trace, "port axi_awaddr %0d", $bits(plover_spw_tb.dut.axi_awaddr));
    $fdisplay(trace, "port axi_awlen %0d", $bits(plover_spw_tb.dut.axi_awlen));
    $fdisplay(trace, "port axi_awsize %0d", $bits(plover_spw_tb.dut.axi_awsize));
    $fdisplay(trace, "port axi_awburst %0d", $bits(plover_spw_tb.dut.axi_awburst));
    $fdisplay(trace, "port axi_awlock %0d", $bits(plover_spw_tb.dut.axi_awlock));
    $fdisplay(trace, "port axi_awcache %0d", $bits(plover_spw_tb.dut.axi_awcache));
    $fdisplay(trace, "port axi_awprot %0d", $bits(plover_spw_tb.dut.axi_awprot));
    $fdisplay(trace, "port axi_awvalid %0d", $bits(plover_spw_tb.dut.axi_awvalid));
    $fdisplay(trace, "port axi_wdata %0d", $bits(plover_spw_tb.dut.axi_wdata));
    $fdisplay(trace, "port axi_wstrb %0d", $bits(plover_spw_tb.dut.axi_wstrb));
    $fdisplay(trace, "port axi_wlast %0d", $bits(plover_spw_tb.dut.axi_wlast));
    $fdisplay(trace, "port axi_wvalid %0d", $bits(plover_spw_tb.dut.axi_wvalid));
    $fdisplay(trace, "port axi_bready %0d", $bits(plover_spw_tb.dut.axi_bready));
    $fdisplay(trace, "port ring_out_valid %0d", $bits(plover_spw_tb.dut.ring_out_valid));
    $fdisplay(trace, "port ring_out_sop %0d", $bits(plover_spw_tb.dut.ring_out_sop));
    $fdisplay(trace, "port ring_out_data %0d", $bits(plover_spw_tb.dut.ring_out_data));
    $fdisplay(trace, "port scan_out %0d", $bits(plover_spw_tb.dut.scan_out));

    // The blocks below wait by this step, so the change of opened makes each write its start value.
    #0 opened = 1;
  end

  // CLOCK EDGES
  always @(posedge plover_spw_tb.dut.clk_core) core_edges++;
  always @(posedge plover_spw_tb.dut.clk_ring) ring_edges++;

  // OUTPUT PORTS
  // A line is written in the postponed region, so it holds the settled value of its time step and
  // the order of zero-delay events within the step does not matter.
  always @(plover_spw_tb.dut.col_ready or opened)
    $fstrobe(trace, "%0d %0d %0d col_ready %h", $time, core_edges, ring_edges, plover_spw_tb.dut.col_ready);
  always @(plover_spw_tb.dut.axi_awid or opened)
    $fstrobe(trace, "%0d %0d %0d axi_awid %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_awid);
  always @(plover_spw_tb.dut.axi_awaddr or opened)
    $fstrobe(trace, "%0d %0d %0d axi_awaddr %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_awaddr);
  always @(plover_spw_tb.dut.axi_awlen or opened)
    $fstrobe(trace, "%0d %0d %0d axi_awlen %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_awlen);
  always @(plover_spw_tb.dut.axi_awsize or opened)
    $fstrobe(trace, "%0d %0d %0d axi_awsize %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_awsize);
  always @(plover_spw_tb.dut.axi_awburst or opened)
    $fstrobe(trace, "%0d %0d %0d axi_awburst %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_awburst);
  always @(plover_spw_tb.dut.axi_awlock or opened)
    $fstrobe(trace, "%0d %0d %0d axi_awlock %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_awlock);
  always @(plover_spw_tb.dut.axi_awcache or opened)
    $fstrobe(trace, "%0d %0d %0d axi_awcache %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_awcache);
  always @(plover_spw_tb.dut.axi_awprot or opened)
    $fstrobe(trace, "%0d %0d %0d axi_awprot %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_awprot);
  always @(plover_spw_tb.dut.axi_awvalid or opened)
    $fstrobe(trace, "%0d %0d %0d axi_awvalid %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_awvalid);
  always @(plover_spw_tb.dut.axi_wdata or opened)
    $fstrobe(trace, "%0d %0d %0d axi_wdata %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_wdata);
  always @(plover_spw_tb.dut.axi_wstrb or opened)
    $fstrobe(trace, "%0d %0d %0d axi_wstrb %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_wstrb);
  always @(plover_spw_tb.dut.axi_wlast or opened)
    $fstrobe(trace, "%0d %0d %0d axi_wlast %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_wlast);
  always @(plover_spw_tb.dut.axi_wvalid or opened)
    $fstrobe(trace, "%0d %0d %0d axi_wvalid %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_wvalid);
  always @(plover_spw_tb.dut.axi_bready or opened)
    $fstrobe(trace, "%0d %0d %0d axi_bready %h", $time, core_edges, ring_edges, plover_spw_tb.dut.axi_bready);
  always @(plover_spw_tb.dut.ring_out_valid or opened)
    $fstrobe(trace, "%0d %0d %0d ring_out_valid %h", $time, core_edges, ring_edges, plover_spw_tb.dut.ring_out_valid);
  always @(plover_spw_tb.dut.ring_out_sop or opened)
    $fstrobe(trace, "%0d %0d %0d ring_out_sop %h", $time, core_edges, ring_edges, plover_spw_tb.dut.ring_out_sop);
  always @(plover_spw_tb.dut.ring_out_data or opened)
    $fstrobe(trace, "%0d %0d %0d ring_out_data %h", $time, core_edges, ring_edges, plover_spw_tb.dut.ring_out_data);
  always @(plover_spw_tb.dut.scan_out or opened)
    $fstrobe(trace, "%0d %0d %0d scan_out %h", $time, core_edges, ring_edges, plover_spw_tb.dut.scan_out);

  // END OF RUN
  final begin
    $fdisplay(trace, "end %0d %0d %0d", $time, core_edges, ring_edges);
    $fclose(trace);
  end

endmodule
