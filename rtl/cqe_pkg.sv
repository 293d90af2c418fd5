// Shared sizes and field positions of the command-queue engine.
package cqe_pkg;

  // TABLE SIZES
  parameter int ORDER_DEPTH = 35;       // ordering-table entries; 21 to 64 hold the task rate
  parameter int SLOT_W      = 6;        // slot field in request and completion words
  parameter int TAG_W       = 8;
  parameter int TAGS        = 256;
  parameter int LBA_W       = 40;       // block address, 4 KiB blocks
  parameter int BLOCKS_W    = 5;        // 1 to 16 blocks a task
  parameter int MAX_BLOCKS  = 16;
  parameter int PORTS       = 4;
  parameter int SD_TASKS    = 32;

  // REQUEST WORD
  parameter int REQ_LBA_LSB   = 0;
  parameter int REQ_WRITE     = 40;
  parameter int REQ_SD        = 41;
  parameter int REQ_INDEX_LSB = 42;     // 4 bits
  parameter int REQ_TAG_LSB   = 48;     // 8 bits
  parameter int REQ_SLOT_LSB  = 56;     // 6 bits

  // COMPLETION WORD
  parameter int CPL_W        = 16;
  parameter int CPL_TAG_LSB  = 0;
  parameter int CPL_SLOT_LSB = 8;
  parameter int CPL_ERROR    = 14;

  // RELEASE STATUS
  parameter logic [1:0] REL_OK      = 2'd0;
  parameter logic [1:0] REL_FLASH   = 2'd1;
  parameter logic [1:0] REL_ABORTED = 2'd2;

  // NVME STATUS CODES
  parameter logic [7:0] SC_SUCCESS       = 8'h00;
  parameter logic [7:0] SC_INVALID_OP    = 8'h01;
  parameter logic [7:0] SC_INVALID_FIELD = 8'h02;
  parameter logic [7:0] SC_TRANSFER      = 8'h04;
  parameter logic [7:0] SC_ABORTED       = 8'h07;

  // SD CROSSING WORDS
  parameter int SD_CMD_W    = 56;
  parameter int SD_STATUS_W = 8;
  parameter int SD_RX_W     = 66;       // data, CRC error, padding
  parameter int SD_TX_W     = 64;
  parameter logic [1:0] SD_OP_QUEUE     = 2'd0;
  parameter logic [1:0] SD_OP_EXECUTE   = 2'd1;
  parameter logic [1:0] SD_OP_ABORT     = 2'd2;
  parameter logic [1:0] SD_OP_ABORT_ALL = 2'd3;

  // REGISTERS
  parameter logic [5:0] REG_ID          = 6'h00;
  parameter logic [5:0] REG_CTRL        = 6'h01;
  parameter logic [5:0] REG_STATUS      = 6'h02;
  parameter logic [5:0] REG_ABORT       = 6'h03;
  parameter logic [5:0] REG_TASK_COUNT  = 6'h04;
  parameter logic [5:0] REG_ERROR_COUNT = 6'h05;
  parameter logic [5:0] REG_CTX_SELECT  = 6'h06;
  parameter logic [5:0] REG_CTX_DATA    = 6'h07;
  parameter logic [31:0] ID_VALUE       = 32'h4351_4531;

endpackage
