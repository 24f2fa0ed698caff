// Cycle traces of the top's ports and every partition's pins, for comparing two releases
`timescale 1ns/1ps

// Each stream goes to a file of its own in the folder that +pin_trace names,
// so that streams on the same edge need no order between them. A stream's
// first line names its fields, and its last line is written at the end of
// the run, so that a trace cut short shows.
package tieq_trace_pkg;

  function automatic int open_stream(string stream, string fields);
    string folder;
    int file;
    if (!$value$plusargs("pin_trace=%s", folder)) folder = ".";
    file = $fopen({folder, "/", stream, ".trace"}, "w");
    if (file == 0) $fatal(1, "pin trace: cannot open %s/%s.trace", folder, stream);
    $fdisplay(file, "fields cycle %s", fields);
    return file;
  endfunction

endpackage

// Partition pins on every clk_smp edge. The hit fields (ref_phase,
// ref_addr, ref_tag, ref_epoch, ref_data, cfg_adapt_en) are written only in
// cycles with ref_valid high, and as '-' in the others.
module tieq_pin_trace
  import tieq_pkg::*;
(
  input logic               clk_smp,
  input logic               rst_smp_n,
  input logic [1:0]         part_id,
  input logic [79:0]        lane_data,
  input logic               hist_valid,
  input logic               hist_phase,
  input logic [6:0]         hist_addr,
  input logic [3:0]         hist_tag,
  input logic               hist_epoch,
  input logic               ref_valid,
  input logic               ref_phase,
  input logic [6:0]         ref_addr,
  input logic [3:0]         ref_tag,
  input logic               ref_epoch,
  input logic [11:0]        ref_data,
  input logic [3:0]         cfg_mu_shift,
  input logic               cfg_adapt_en,
  input logic               prof_valid,
  input logic               prof_phase,
  input logic [24*TAPS-1:0] prof_data,
  input logic               coef_valid,
  input logic               coef_phase,
  input logic [2:0]         coef_tap,
  input logic               ret_valid,
  input logic [1:0]         ret_kind,
  input logic               ret_phase,
  input logic [23:0]        ret_data,
  input logic [23:0]        out_data,
  input logic               scan_en,
  input logic [2:0]         scan_in,
  input logic [2:0]         scan_out
);

  int     file;
  longint cycle = 0;
  string  hit;

  // The stream takes the partition's instance name, u_part0 to u_part3
  initial begin
    string path;
    string stream;
    int    dots[$];
    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".") dots.push_back(i);
    stream = path.substr(dots[dots.size() - 2] + 1, dots[dots.size() - 1] - 1);
    file = tieq_trace_pkg::open_stream(stream, {"rst_smp_n part_id lane_data hist_valid hist_phase hist_addr hist_tag ",
      "hist_epoch ref_valid ref_phase ref_addr ref_tag ref_epoch ref_data cfg_adapt_en cfg_mu_shift prof_valid ",
      "prof_phase prof_data coef_valid coef_phase coef_tap ret_valid ret_kind ret_phase ret_data out_data ",
      "scan_en scan_in scan_out"});
  end

  always @(posedge clk_smp) begin
    cycle++;
    if (ref_valid === 1'b1) hit = $sformatf("%b %h %h %b %h %b", ref_phase, ref_addr, ref_tag, ref_epoch, ref_data, cfg_adapt_en);
    else hit = "- - - - - -";
    $fdisplay(file, "%0d %b %h %h %b %b %h %h %b %b %s %h %b %b %h %b %b %h %b %h %b %h %h %b %h %h",
              cycle, rst_smp_n, part_id, lane_data, hist_valid, hist_phase, hist_addr, hist_tag, hist_epoch,
              ref_valid, hit, cfg_mu_shift, prof_valid, prof_phase, prof_data, coef_valid, coef_phase, coef_tap,
              ret_valid, ret_kind, ret_phase, ret_data, out_data, scan_en, scan_in, scan_out);
  end

  final begin
    $fdisplay(file, "end %0d", cycle);
    $fclose(file);
  end

endmodule

// Top ports: the sample side on every clk_smp edge, the AHB side on every
// hclk edge
module tieq_port_trace (
  input logic        clk_smp,
  input logic        rst_smp_n,
  input logic [79:0] lane_data,
  input logic [11:0] ref_data,
  input logic        ref_valid,
  input logic [95:0] out_data,
  input logic        out_valid,
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [13:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata,
  input logic        scan_en,
  input logic        test_mode,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out
);

  int     sample_file;
  int     bus_file;
  longint sample_cycle = 0;
  longint bus_cycle = 0;

  initial begin
    sample_file = tieq_trace_pkg::open_stream("top", "rst_smp_n lane_data ref_valid ref_data out_valid out_data scan_en test_mode scan_in scan_out");
    bus_file = tieq_trace_pkg::open_stream("ahb", "hresetn hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata");
  end

  always @(posedge clk_smp) begin
    sample_cycle++;
    $fdisplay(sample_file, "%0d %b %h %b %h %b %h %b %b %h %h", sample_cycle, rst_smp_n, lane_data, ref_valid, ref_data,
              out_valid, out_data, scan_en, test_mode, scan_in, scan_out);
  end

  always @(posedge hclk) begin
    bus_cycle++;
    $fdisplay(bus_file, "%0d %b %b %h %b %b %h %h %b %b %b %h", bus_cycle, hresetn, hsel, haddr, htrans, hwrite, hsize,
              hwdata, hready, hreadyout, hresp, hrdata);
  end

  final begin
    $fdisplay(sample_file, "end %0d", sample_cycle);
    $fdisplay(bus_file, "end %0d", bus_cycle);
    $fclose(sample_file);
    $fclose(bus_file);
  end

endmodule

bind tieq_part tieq_pin_trace u_pin_trace (.*);
bind tieq_top tieq_port_trace u_port_trace (.*);
