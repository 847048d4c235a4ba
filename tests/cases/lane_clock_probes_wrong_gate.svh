// written by tests/lane_clock_probes.py for the RTL, then lane 3 pointed at the gate of lane 4
localparam int LANES = 10;
wire [LANES-1:0] lane_clock;
assign lane_clock[0] = dut.lanes[0].u_lane.u_clock_gate.u_cell.GCLK;
assign lane_clock[1] = dut.lanes[1].u_lane.u_clock_gate.u_cell.GCLK;
assign lane_clock[2] = dut.lanes[2].u_lane.u_clock_gate.u_cell.GCLK;
assign lane_clock[3] = dut.lanes[4].u_lane.u_clock_gate.u_cell.GCLK;
assign lane_clock[4] = dut.lanes[4].u_lane.u_clock_gate.u_cell.GCLK;
assign lane_clock[5] = dut.lanes[5].u_lane.u_clock_gate.u_cell.GCLK;
assign lane_clock[6] = dut.lanes[6].u_lane.u_clock_gate.u_cell.GCLK;
assign lane_clock[7] = dut.lanes[7].u_lane.u_clock_gate.u_cell.GCLK;
assign lane_clock[8] = dut.lanes[8].u_lane.u_clock_gate.u_cell.GCLK;
assign lane_clock[9] = dut.lanes[9].u_lane.u_clock_gate.u_cell.GCLK;
wire control_clock = dut.u_ctrl_gate.u_cell.GCLK;
wire [127:0] request_bits = {
  dut.request_valid,
  dut.request_tag,
  dut.request_write,
  dut.request_address,
  dut.request_write_data};
wire [127:0] response_bits = {
  dut.response_valid,
  dut.response_tag,
  dut.response_error,
  dut.response_read_data};
