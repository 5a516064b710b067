package cse_tb_pkg;

// completion status codes
localparam logic [2:0] SC  = 3'b000;
localparam logic [2:0] UR  = 3'b001;
localparam logic [2:0] CRS = 3'b010;
localparam logic [2:0] CA  = 3'b100;

// event codes
localparam int EVENT_FLR = 1;
localparam int EVENT_BME = 2;
localparam int EVENT_MSIX = 3;
localparam int EVENT_VF_ENABLE = 4;

// APB map
localparam logic [15:0] APB_ID = 16'h0000;
localparam logic [15:0] APB_CONTROL = 16'h0004;
localparam logic [15:0] APB_STATUS = 16'h0008;
localparam logic [15:0] APB_BUS = 16'h000C;
localparam logic [15:0] APB_INJECT_LOW = 16'h0010;
localparam logic [15:0] APB_INJECT_HIGH = 16'h0014;
localparam logic [15:0] APB_ECC_COUNT = 16'h0018;
localparam logic [15:0] APB_DEBUG_SELECT = 16'h001C;
localparam logic [15:0] APB_DEBUG_DATA = 16'h0020;
localparam logic [15:0] APB_DEBUG_CHECK = 16'h0024;
localparam logic [31:0] ID_VALUE = 32'h4353_0001;

// dwords of the bench's templates
localparam int DW_ID = 'h00;
localparam int DW_COMMAND = 'h01;
localparam int DW_CLASS = 'h02;
localparam int DW_BAR0 = 'h04;
localparam int DW_BAR1 = 'h05;
localparam int DW_INTERRUPT = 'h0F;
localparam int DW_DEVICE_CONTROL = 'h12;
localparam int DW_LINK_CONTROL = 'h14;
localparam int DW_MSIX = 'h18;
localparam int DW_DEVICE_CONTROL2 = 'h1A;
localparam int DW_RESERVED_KIND = 'h30;
localparam int DW_AER_UNCORRECTABLE = 'h41;
localparam int DW_AER_MASK = 'h42;
localparam int DW_AER_CORRECTABLE = 'h44;
localparam int DW_AER_CORRECTABLE_MASK = 'h45;
localparam int DW_AER_CONTROL = 'h46;
localparam int DW_SRIOV_CONTROL = 'h52;
localparam int DW_TOTAL_VFS = 'h53;
localparam int DW_NUM_VFS = 'h54;
localparam int DW_FIRST_VF_OFFSET = 'h55;
localparam int DW_PAGE_SIZE = 'h58;
localparam int DW_VF_BAR0 = 'h59;

// free dwords that some runs load with entries of their own
localparam int DW_HEADER_SPARE = 'h0E;
localparam int DW_REGISTER_ALIAS = 'h60;
localparam int DW_SPARE = 'h7E;

// stimulus and expectation records
typedef struct packed {
  logic [15:0] rid;
  logic [9:0]  dword;
  logic [3:0]  be;
  logic [31:0] data;
  logic [7:0]  tag;
  logic        write;
} request_t;

typedef struct packed {
  request_t    request;
  logic [63:0] start;
  logic        retry_allowed;
} request_item_t;

typedef struct packed {
  logic [11:0] func;
  logic [6:0]  dword;
  logic [31:0] mask;
} status_t;

typedef struct packed {
  status_t     status;
  logic [63:0] start;
  logic [31:0] after_request;
  logic        free;
} status_item_t;

typedef struct packed {
  logic [7:0]  tag;
  logic [2:0]  status;
  logic [31:0] data;
  logic [31:0] alternative;
  logic        ambiguous;
  logic        retry_allowed;
  logic        retry_possible;
  logic [63:0] accepted;
} completion_t;

typedef struct packed {
  logic [11:0] func;
  logic [3:0]  code;
  logic [31:0] value;
  logic [31:0] alternative;
  logic        ambiguous;
  logic [31:0] unknown;
} event_t;

localparam int DECODE_WINDOW = 8;

`include "cse_tb_model.svh"
`include "cse_tb_plan.svh"
`include "cse_tb_stimulus.svh"

endpackage
