// template loading over APB
task automatic load_template_entry(input int pf, input int image, input int dword, input logic [127:0] entry);
  for (int word = 0; word < 4; word++)
    apb_write(template_address(pf, image, dword, word), entry[word * 32 +: 32]);
endtask

task automatic load_templates();
  logic [127:0] entry;
  for (int pf = 0; pf < 4; pf++)
    for (int image = 0; image < 2; image++)
      for (int dword = 0; dword < 128; dword++) begin
        entry = planned_entry(pf, image, dword);
        if (entry != '0) load_template_entry(pf, image, dword, entry);
      end
endtask

// resets, each at least three pclk periods long
localparam real RESET_NS = 60.0;

task automatic pulse_core_reset(input real length_ns);
  @(posedge clk);
  drive_rst_n = 1'b0;
  #(length_ns);
  @(posedge clk);
  drive_rst_n = 1'b1;
endtask

task automatic pulse_apb_reset(input real length_ns);
  @(posedge pclk);
  drive_presetn = 1'b0;
  #(length_ns);
  @(posedge pclk);
  drive_presetn = 1'b1;
endtask

task automatic apply_resets();
  fork
    pulse_core_reset(RESET_NS);
    pulse_apb_reset(RESET_NS);
  join
  repeat (2) @(posedge pclk);
endtask

// bring-up
task automatic clear_templates();
  int polls;
  apb_write(APB_CONTROL, 32'h1);
  apb_poll(APB_STATUS, 32'h1, 32'h0, polls);
endtask

task automatic initialise_engine();
  int polls;
  apb_write(APB_CONTROL, 32'h2);
  apb_poll(APB_STATUS, 32'h4, 32'h4, polls);
  model.initialise();
  apb_write(APB_ECC_COUNT, 32'h0);
endtask

task automatic bring_up(input bit initialise = 1'b1);
  apply_resets();
  clear_templates();
  load_templates();
  if (initialise) initialise_engine();
endtask
