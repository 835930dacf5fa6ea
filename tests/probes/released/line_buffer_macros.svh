// Line-buffer macros of the released design, two 256x128 per bank, seen as
// one 256-bit word per bank with a write per half
localparam bit READ_MODIFY_WRITE = 0;

logic [2:0][1:0]        macro_enable;
logic [2:0][1:0]        macro_write;
logic [2:0][1:0][1:0]   macro_write_halves;
logic [2:0][1:0][7:0]   macro_address;
logic [2:0][1:0][255:0] macro_write_data;

for (genvar lane = 0; lane < 3; lane++) begin : lane_macros
  for (genvar bank = 0; bank < 2; bank++) begin : bank_macros
    logic [1:0]       enable;
    logic [1:0]       write;
    logic [1:0][7:0]  address;

    for (genvar half = 0; half < 2; half++) begin : half_macros
      assign enable[half] = dut.lanes[lane].lane.u_line_buffer.bank_memories[bank].half_memories[half].u_sram.enable;
      assign write[half] = dut.lanes[lane].lane.u_line_buffer.bank_memories[bank].half_memories[half].u_sram.write;
      assign address[half] = dut.lanes[lane].lane.u_line_buffer.bank_memories[bank].half_memories[half].u_sram.address;
      assign macro_write_data[lane][bank][128 * half +: 128] =
        dut.lanes[lane].lane.u_line_buffer.bank_memories[bank].half_memories[half].u_sram.write_data;
      assign macro_write_halves[lane][bank][half] = enable[half] === 1'b1 && write[half] === 1'b1;
    end

    // A write goes to one half, a fetch reads both at one address
    assign macro_enable[lane][bank] = |enable;
    assign macro_write[lane][bank] = |macro_write_halves[lane][bank];
    assign macro_address[lane][bank] = macro_write_halves[lane][bank][1] ? address[1] : address[0];
  end
end
