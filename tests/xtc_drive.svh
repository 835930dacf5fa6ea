// Harness and stimulus tasks of the own benches, included inside a bench module

localparam real CLK_PERIOD = 0.6779;
localparam real APB_PERIOD = 10.0;

logic        clk = 0;
logic        rst_n = 0;
logic        apb_clk = 0;
logic        apb_rst_n = 0;
logic [29:0] pix_in_data = '0;
logic        pix_in_valid = 0;
logic        pix_in_sof = 0;
logic        pix_in_eol = 0;
logic        pix_in_ready;
logic [29:0] pix_out_data;
logic        pix_out_valid;
logic        pix_out_sof;
logic        pix_out_eol;
logic        pix_out_ready = 1;
logic [15:0] eye_word = '0;
logic        eye_valid = 0;
logic        apb_psel = 0;
logic        apb_penable = 0;
logic        apb_pwrite = 0;
logic [11:0] apb_paddr = '0;
logic [31:0] apb_pwdata = '0;
logic [31:0] apb_prdata;
logic        apb_pready;
logic        apb_pslverr;
logic        test_mode = 0;
logic        scan_en = 0;
logic [15:0] scan_in = '0;
logic [15:0] scan_out;

xtc #(
  .ITERATIONS (ITERATIONS)
) dut (.*);

always #(CLK_PERIOD / 2.0) clk = ~clk;
always #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

localparam logic [11:0] ADDRESS_COLUMNS = 12'h008;
localparam logic [11:0] OFFSET_TAPS = 12'h080;
localparam logic [11:0] OFFSET_GAINS = 12'h084;
localparam logic [11:0] OFFSET_KERNEL_WRITE = 12'h088;

int apb_errors = 0;
int apb_timeouts = 0;

// Inputs change a quarter period after the rising edge, away from every gated clock
task automatic clock_edge();
  @(posedge clk);
  #(CLK_PERIOD / 4.0);
endtask

task automatic apb_edge();
  @(posedge apb_clk);
  #(APB_PERIOD / 4.0);
endtask

// Both resets together, each held for its minimum length
task automatic reset_both();
  @(negedge clk);
  rst_n = 0;
  apb_rst_n = 0;
  fork
    repeat (4) @(posedge apb_clk);
    repeat (16) @(posedge clk);
  join
  #(CLK_PERIOD / 4.0);
  rst_n = 1;
  apb_rst_n = 1;
endtask

// APB write
task automatic apb_write(logic [11:0] address, logic [31:0] data);
  int waited = 0;
  apb_edge();
  apb_psel = 1;
  apb_penable = 0;
  apb_pwrite = 1;
  apb_paddr = address;
  apb_pwdata = data;
  apb_edge();
  apb_penable = 1;
  do begin
    @(negedge apb_clk);
    waited++;
  end while (apb_pready !== 1'b1 && waited < 200);
  if (waited == 200) apb_timeouts++;
  else if (apb_pslverr !== 1'b0) apb_errors++;
  apb_edge();
  apb_psel = 0;
  apb_penable = 0;
  apb_pwrite = 0;
endtask

// Kernel entry: taps t[-2] .. t[+2], step, clip gain
task automatic write_kernel(int color, logic [9:0] index, logic [7:0] taps [5], logic [7:0] step, logic [7:0] gain);
  logic [11:0] block = 12'h100 + 12'(color) * 12'h100;
  apb_write(block + OFFSET_TAPS, {taps[3], taps[2], taps[1], taps[0]});
  apb_write(block + OFFSET_GAINS, {8'd0, gain, step, taps[4]});
  apb_write(block + OFFSET_KERNEL_WRITE, {22'd0, index});
endtask

// Codes of one input pixel
function automatic logic [29:0] pixel_code(int pixel, int columns);
  int view = pixel / columns;
  int column = pixel % columns;
  logic [29:0] code;
  for (int color = 0; color < 3; color++)
    code[10 * (2 - color) +: 10] = 10'((view * 97 + column * 13 + color * 331) % 1024);
  return code;
endfunction

// One input line of 8 C pixels, markers on the first and last
task automatic send_line(int columns, bit sof);
  bit taken;
  for (int pixel = 0; pixel < 8 * columns; pixel++) begin
    pix_in_valid = 1;
    pix_in_data = pixel_code(pixel, columns);
    pix_in_sof = sof && pixel == 0;
    pix_in_eol = pixel == 8 * columns - 1;
    do begin
      @(posedge clk);
      taken = pix_in_ready === 1'b1;
      #(CLK_PERIOD / 4.0);
    end while (!taken);
  end
  pix_in_valid = 0;
  pix_in_sof = 0;
  pix_in_eol = 0;
endtask
