// Line-buffer macros of the derivative, one 256x256 per bank
localparam bit READ_MODIFY_WRITE = 1;

logic [2:0][1:0]        macro_enable;
logic [2:0][1:0]        macro_write;
logic [2:0][1:0][1:0]   macro_write_halves;
logic [2:0][1:0][7:0]   macro_address;
logic [2:0][1:0][255:0] macro_write_data;

for (genvar lane = 0; lane < 3; lane++) begin : lane_macros
  for (genvar bank = 0; bank < 2; bank++) begin : bank_macros
    assign macro_enable[lane][bank] = dut.lanes[lane].lane.u_line_buffer.bank_memories[bank].u_sram.enable;
    assign macro_write[lane][bank] = dut.lanes[lane].lane.u_line_buffer.bank_memories[bank].u_sram.write;
    assign macro_write_halves[lane][bank] = {2{macro_write[lane][bank]}};
    assign macro_address[lane][bank] = dut.lanes[lane].lane.u_line_buffer.bank_memories[bank].u_sram.address;
    assign macro_write_data[lane][bank] = dut.lanes[lane].lane.u_line_buffer.bank_memories[bank].u_sram.write_data;
  end
end
