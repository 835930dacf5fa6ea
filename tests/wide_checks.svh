// Reference of the line-buffer contents, store-path and fetch checks and the
// output model, included in a bench after xtc_drive.svh and the macro probes

localparam logic [11:0] ADDRESS_PHASE_STEP = 12'h010;
localparam logic [19:0] VIEW_STEP = 20'h20000;

// Ports of each lane's line buffer
logic [2:0]      buffer_reset;
logic [2:0]      write_valid;
logic [2:0]      write_bank;
logic [2:0][2:0] write_view;
logic [2:0][8:0] write_column;
logic [2:0]      write_view_end;
logic [2:0][9:0] write_code;
logic [2:0]      fetch_valid;
logic [2:0]      fetch_bank;
logic [2:0][1:0] fetch_pair;
logic [2:0][5:0] fetch_word;
logic [2:0][119:0] fetch_low;
logic [2:0][119:0] fetch_high;

for (genvar lane = 0; lane < 3; lane++) begin : lane_ports
  assign buffer_reset[lane] = dut.lanes[lane].lane.u_line_buffer.reset;
  assign write_valid[lane] = dut.lanes[lane].lane.u_line_buffer.write_valid;
  assign write_bank[lane] = dut.lanes[lane].lane.u_line_buffer.write_bank;
  assign write_view[lane] = dut.lanes[lane].lane.u_line_buffer.write_view;
  assign write_column[lane] = dut.lanes[lane].lane.u_line_buffer.write_column;
  assign write_view_end[lane] = dut.lanes[lane].lane.u_line_buffer.write_view_end;
  assign write_code[lane] = dut.lanes[lane].lane.u_line_buffer.write_code;
  assign fetch_valid[lane] = dut.lanes[lane].lane.u_line_buffer.fetch_valid;
  assign fetch_bank[lane] = dut.lanes[lane].lane.u_line_buffer.fetch_bank;
  assign fetch_pair[lane] = dut.lanes[lane].lane.u_line_buffer.fetch_pair;
  assign fetch_word[lane] = dut.lanes[lane].lane.u_line_buffer.fetch_word;
  assign fetch_low[lane] = dut.lanes[lane].lane.u_line_buffer.fetch_low;
  assign fetch_high[lane] = dut.lanes[lane].lane.u_line_buffer.fetch_high;
end

// Write commands of the input unit, before the transport to the lanes
logic       input_write_valid;
logic [2:0] input_write_view;
logic [8:0] input_write_column;
logic       input_write_view_end;

assign input_write_valid = dut.input_side.write_valid;
assign input_write_view = dut.input_side.write_view;
assign input_write_column = dut.input_side.write_column;
assign input_write_view_end = dut.input_side.write_view_end;

// Reference and seen contents, word {view[1:0], w} of each bank with view
// view[1:0] in bits 119:0 and view view[1:0] + 4 in bits 247:128
logic [255:0] reference [3][2][256];
logic [255:0] contents [3][2][256];
bit           stored [3][2][256][2];

initial begin
  foreach (reference[lane, bank, address]) begin
    reference[lane][bank][address] = 'x;
    contents[lane][bank][address] = 'x;
    stored[lane][bank][address] = '{0, 0};
  end
end

// Failures by kind, the first few of each printed
int store_errors = 0;
int collision_errors = 0;
int fetch_errors = 0;
int output_errors = 0;
int path_errors = 0;

task automatic note(ref int count, input string text);
  if (count < 20) $display("  %0t: %s", $time, text);
  count++;
endtask

// Packer model. A command enters the packer when its lane is out of reset in
// the cycle it arrives, and the store of a full or last word leaves it when
// the lane is out of reset in the cycle after, as in the released design.
bit           pending_valid [3];
logic         pending_bank [3];
logic [2:0]   pending_view [3];
logic [8:0]   pending_column [3];
logic         pending_view_end [3];
logic [9:0]   pending_code [3];
logic [119:0] pack [3];
int           commits [3] = '{0, 0, 0};
int           writes [3] = '{0, 0, 0};
int           stores_seen = 0;

// Store path and fetch history of the cycle before
bit         read_before [3][2];
logic [7:0] read_address_before [3][2];
bit         fetch_before [3][2];
bit         fetch_check_due [3];
logic [255:0] fetch_expected [3];
bit         fetch_expected_known [3][2];
string      fetch_place [3];
int         fetches_checked = 0;
int         fetch_columns = 12;

// Macro accesses after the first four cycles of a core reset
bit watch_reset = 0;
int reset_age [3] = '{0, 0, 0};

// Every port is sampled at the falling edge, where inputs and outputs have
// settled, so what is seen there reaches the macros at the next rising edge.
always @(negedge clk) begin
  for (int lane = 0; lane < 3; lane++) begin

    // Packing and store commit
    if (pending_valid[lane]) begin
      automatic int place = int'(pending_column[lane]) % 12;
      automatic int word = int'(pending_column[lane]) / 12;
      automatic logic [7:0] address = {pending_view[lane][1:0], 6'(word)};
      automatic int half = int'(pending_view[lane][2]);
      if (place == 0)
        pack[lane] = '0;
      pack[lane][10 * place +: 10] = pending_code[lane];
      if ((place == 11 || pending_view_end[lane]) && buffer_reset[lane] === 1'b0) begin
        reference[lane][pending_bank[lane]][address][128 * half +: 128] = {8'd0, pack[lane]};
        stored[lane][pending_bank[lane]][address][half] = 1;
        commits[lane]++;
      end
    end
    pending_valid[lane] = write_valid[lane] === 1'b1 && buffer_reset[lane] === 1'b0;
    pending_bank[lane] = write_bank[lane];
    pending_view[lane] = write_view[lane];
    pending_column[lane] = write_column[lane];
    pending_view_end[lane] = write_view_end[lane];
    pending_code[lane] = write_code[lane];

    // Fetched data, one cycle after the fetch
    if (fetch_check_due[lane]) begin
      if (fetch_expected_known[lane][0] && fetch_low[lane] !== fetch_expected[lane][119:0])
        note(fetch_errors, $sformatf("lane %0d %s: fetched low half %h, stored %h", lane, fetch_place[lane],
                                     fetch_low[lane], fetch_expected[lane][119:0]));
      if (fetch_expected_known[lane][1] && fetch_high[lane] !== fetch_expected[lane][247:128])
        note(fetch_errors, $sformatf("lane %0d %s: fetched high half %h, stored %h", lane, fetch_place[lane],
                                     fetch_high[lane], fetch_expected[lane][247:128]));
      fetches_checked++;
      fetch_check_due[lane] = 0;
    end

    // Macro accesses
    for (int bank = 0; bank < 2; bank++) begin
      automatic bit write = macro_enable[lane][bank] === 1'b1 && macro_write[lane][bank] === 1'b1;
      automatic bit read = macro_enable[lane][bank] === 1'b1 && macro_write[lane][bank] === 1'b0;
      automatic bit fetch = fetch_valid[lane] === 1'b1 && fetch_bank[lane] === 1'(bank);
      automatic logic [7:0] address = macro_address[lane][bank];
      automatic string place = $sformatf("bank %0d word %h", bank, address);

      if (write) begin
        writes[lane]++;
        if ($isunknown(address)) begin
          note(store_errors, $sformatf("lane %0d bank %0d: write to an unknown address", lane, bank));
        end else begin
          for (int half = 0; half < 2; half++) begin
            if (macro_write_halves[lane][bank][half] === 1'b1) begin
              contents[lane][bank][address][128 * half +: 128] = macro_write_data[lane][bank][128 * half +: 128];
              if (stored[lane][bank][address][half] && macro_write_data[lane][bank][128 * half + 120 +: 8] !== 8'd0)
                note(store_errors, $sformatf("lane %0d %s: bits %0d to %0d written as %h", lane, place,
                                             128 * half + 127, 128 * half + 120,
                                             macro_write_data[lane][bank][128 * half + 120 +: 8]));
            end
          end
        end
        if (fetch)
          note(collision_errors, $sformatf("lane %0d %s: a store write meets a fetch", lane, place));
        if (READ_MODIFY_WRITE && fetch_before[lane][bank])
          note(collision_errors, $sformatf("lane %0d %s: the store's read met a fetch in the cycle before", lane,
                                           place));
        else if (READ_MODIFY_WRITE && !(read_before[lane][bank] && read_address_before[lane][bank] === address))
          note(store_errors, $sformatf("lane %0d %s: written without a read of the word in the cycle before", lane,
                                       place));
      end

      if (fetch) begin
        automatic logic [7:0] fetch_address = {fetch_pair[lane], fetch_word[lane]};
        if (!read || address !== fetch_address) begin
          note(fetch_errors, $sformatf("lane %0d bank %0d: fetch of word %h is no read of it at the macro", lane,
                                       bank, fetch_address));
        end else if (int'(fetch_word[lane]) < (fetch_columns + 11) / 12) begin
          fetch_check_due[lane] = 1;
          fetch_expected[lane] = reference[lane][bank][fetch_address];
          fetch_expected_known[lane] = stored[lane][bank][fetch_address];
          fetch_place[lane] = $sformatf("bank %0d word %h", bank, fetch_address);
        end
      end

      read_before[lane][bank] = read;
      read_address_before[lane][bank] = address;
      fetch_before[lane][bank] = fetch;
    end

    // Store path empty within four cycles of a core reset
    reset_age[lane] = buffer_reset[lane] === 1'b1 ? reset_age[lane] + 1 : 0;
    if (watch_reset && reset_age[lane] > 4 && (macro_enable[lane] !== 2'b00))
      note(path_errors, $sformatf("lane %0d: macro access %b in cycle %0d of a core reset", lane,
                                  macro_enable[lane], reset_age[lane]));
  end
end

// Seen contents against the reference, every stored half
task automatic compare_contents(string when);
  int differing = 0;
  for (int lane = 0; lane < 3; lane++) begin
    for (int bank = 0; bank < 2; bank++)
      for (int address = 0; address < 256; address++)
        for (int half = 0; half < 2; half++)
          if (stored[lane][bank][address][half] &&
              contents[lane][bank][address][128 * half +: 128] !== reference[lane][bank][address][128 * half +: 128]) begin
            note(store_errors, $sformatf("%s, lane %0d bank %0d word %h half %0d: %h, expected %h", when, lane, bank,
                                         address, half, contents[lane][bank][address][128 * half +: 128],
                                         reference[lane][bank][address][128 * half +: 128]));
            differing++;
          end
    if (writes[lane] != commits[lane])
      note(store_errors, $sformatf("%s, lane %0d: %0d macro writes for %0d stores", when, lane, writes[lane],
                                   commits[lane]));
    stores_seen += commits[lane];
    writes[lane] = 0;
    commits[lane] = 0;
  end
  if (differing != 0) $display("  %s: %0d stored halves differ", when, differing);
endtask

// Settings and kernel entry 0 of every color. Views step by one per
// subpixel, with lens phase 0 and eye bin 0 throughout.
task automatic configure(int columns, bit kernels_too);
  logic [7:0] taps [5] = '{8'd8, 8'd16, 8'd112, 8'd16, 8'd8};
  apb_write(ADDRESS_COLUMNS, columns);
  apb_write(ADDRESS_PHASE_STEP, VIEW_STEP);
  if (kernels_too)
    for (int color = 0; color < 3; color++)
      write_kernel(color, 10'd0, taps, 8'd146, 8'd128);
endtask

// Expected output
pixel_t      expected_pixels [$];
bit          expected_sof [$];
bit          expected_eol [$];
bit          output_checking = 0;
int          pixels_checked = 0;
int          pixels_expected = 0;
kernel_store kernels = new();

initial
  for (int color = 0; color < 3; color++) begin
    kernels.entry[color][0] = make_kernel(8, 16, 112, 16, 8, 146, 128);
    kernels.known[color][0] = 1;
  end

// Codes of one input pixel, different in every line so that a store that
// never happened leaves a stale word behind
function automatic pixel_t line_code(int pixel, int columns, int line);
  int view = pixel / columns;
  int column = pixel % columns;
  pixel_t code;
  for (int color = 0; color < 3; color++)
    code[10 * (2 - color) +: 10] = 10'((view * 97 + column * 13 + color * 331 + line * 167) % 1024);
  return code;
endfunction

task automatic expect_line(int columns, bit sof, int line);
  line_t input_line = new[8 * columns];
  line_t output_line;
  line_meta_t meta = '0;
  gamma_t [2:0] tables = {3{identity_gamma()}};
  foreach (input_line[pixel]) input_line[pixel] = line_code(pixel, columns, line);
  meta.columns = 9'(columns);
  meta.phase_step = VIEW_STEP;
  meta.sof = sof;
  output_line = compute_line(input_line, meta, tables, kernels, ITERATIONS);
  foreach (output_line[pixel]) begin
    expected_pixels.push_back(output_line[pixel]);
    expected_sof.push_back(sof && pixel == 0);
    expected_eol.push_back(pixel == 8 * columns - 1);
  end
  pixels_expected += 8 * columns;
endtask

always @(negedge clk)
  if (output_checking && pix_out_valid === 1'b1 && pix_out_ready) begin
    if (expected_pixels.size() == 0) begin
      note(output_errors, "output pixel beyond the lines sent");
    end else begin
      automatic pixel_t pixel = expected_pixels.pop_front();
      automatic bit sof = expected_sof.pop_front();
      automatic bit eol = expected_eol.pop_front();
      if (pix_out_data !== pixel || pix_out_sof !== sof || pix_out_eol !== eol)
        note(output_errors, $sformatf("output pixel %0d: %h sof %b eol %b, expected %h sof %b eol %b", pixels_checked,
                                      pix_out_data, pix_out_sof, pix_out_eol, pixel, sof, eol));
      pixels_checked++;
    end
  end

task automatic wait_output(int limit);
  int waited = 0;
  while (expected_pixels.size() != 0 && waited < limit) begin
    clock_edge();
    waited++;
  end
endtask

// One input line, given up when abort_send is raised
bit abort_send = 0;

task automatic send_pixels(int columns, bit sof, int line);
  bit taken;
  for (int pixel = 0; pixel < 8 * columns && !abort_send; pixel++) begin
    pix_in_valid = 1;
    pix_in_data = line_code(pixel, columns, line);
    pix_in_sof = sof && pixel == 0;
    pix_in_eol = pixel == 8 * columns - 1;
    do begin
      @(posedge clk);
      taken = pix_in_ready === 1'b1;
      #(CLK_PERIOD / 4.0);
    end while (!taken && !abort_send);
  end
  pix_in_valid = 0;
  pix_in_sof = 0;
  pix_in_eol = 0;
endtask

// Lines sent back to back after both resets, so that one bank is stored
// while the other is fetched, and the memories compared at the end
task automatic run_lines(int columns, int lines);
  reset_both();
  repeat (20) clock_edge();
  configure(columns, 1);
  repeat (20) clock_edge();
  fetch_columns = columns;
  output_checking = 1;
  for (int line = 0; line < lines; line++) begin
    expect_line(columns, line == 0, line);
    send_pixels(columns, line == 0, line);
  end
  wait_output(20 * 8 * columns + 2000);
  repeat (50) clock_edge();
  compare_contents("after the last line");
endtask

// Verdict lines of a run
int failures = 0;

task automatic verdict(bit pass, string text);
  $display("%s %s", pass ? "PASS" : "FAIL", text);
  if (!pass) failures++;
endtask

task automatic store_verdicts(string run);
  int stores = stores_seen;
  verdict(apb_timeouts == 0 && apb_errors == 0, $sformatf("%s: settings written", run));
  verdict(store_errors == 0 && stores > 0, $sformatf("%s: %0d stores, stored words %s", run, stores,
                                                     store_errors == 0 ? "match the reference"
                                                                       : $sformatf("wrong (%0d)", store_errors)));
  verdict(collision_errors == 0, $sformatf("%s: store accesses against fetches, %0d collisions", run,
                                           collision_errors));
  verdict(fetch_errors == 0 && fetches_checked > 0, $sformatf("%s: %0d fetches, %0d wrong", run, fetches_checked,
                                                              fetch_errors));
  verdict(output_errors == 0 && pixels_checked == pixels_expected && pixels_expected > 0,
          $sformatf("%s: %0d of %0d output pixels checked, %0d wrong", run, pixels_checked, pixels_expected,
                    output_errors));
endtask
