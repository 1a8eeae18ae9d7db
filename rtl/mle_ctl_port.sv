// Control port registers and the control half of the command handshake.
module mle_ctl_port (
  input  logic         ctl_clk,
  input  logic         ctl_rst,
  input  logic         ctl_req,
  input  logic         ctl_write,
  input  logic [7:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_ack,
  output logic [31:0]  ctl_rdata,
  output logic         ctl_irq,
  output logic         request,
  input  logic         acknowledge_sync,
  input  logic         abort_sync,
  input  logic         active_sync,
  input  logic         core_reset_sync,
  input  logic         error_flag_sync,
  input  logic         error_notice_sync,
  output logic [246:0] stage_data,
  output logic [7:0]   stage_address,
  output logic [4:0]   stage_table,
  output logic [7:0]   inject_bit_a,
  output logic         inject_flip_a,
  output logic [7:0]   inject_bit_b,
  output logic         inject_flip_b,
  output logic [1:0]   command_op,
  output logic         command_clear,
  output logic [1:0]   command_miss_action,
  input  logic [255:0] readback_data,   // core domain, read only while idle
  input  logic [15:0]  sec_snapshot,
  input  logic [15:0]  ded_snapshot,
  input  logic [2:0]   error_snapshot
);

  // REGISTER NUMBERS
  localparam logic [7:0] ADDRESS_STAGE_ADDR = 8'h08;
  localparam logic [7:0] ADDRESS_STAGE_INJECT = 8'h09;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h0A;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0B;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h0D;
  localparam logic [7:0] ADDRESS_SEC_COUNT = 8'h18;
  localparam logic [7:0] ADDRESS_DED_COUNT = 8'h19;
  localparam logic [7:0] ADDRESS_ERROR_SNAPSHOT = 8'h1A;
  localparam logic [7:0] ADDRESS_ID = 8'h1F;
  localparam logic [31:0] IDENTITY = 32'h464D_4C45;

  logic [7:0][31:0] stage_words;
  logic [7:0][31:0] readback_words;
  logic             port_open;
  logic             command_written;   // COMMAND reads 0 until written
  logic             busy;
  logic             done;
  logic             aborted;
  logic [1:0]       request_history;
  logic             notice_previous;
  logic [1:0]       irq_enable;
  logic [1:0]       irq_status;
  logic [1:0]       irq_enable_next;
  logic [1:0]       irq_status_next;
  logic             stage_data_access;
  logic             readback_access;
  logic [2:0]       word_select;
  logic [1:0]       irq_bits;
  logic             staging_access;
  logic             core_access;
  logic             held_off;
  logic             serve;
  logic             serve_write;
  logic             serve_read;
  logic             command_start;
  logic             command_end;
  logic             core_idle;
  logic             error_rise;
  logic [31:0]      command_value;
  logic [31:0]      status_value;
  logic [31:0]      read_value;

  assign stage_data = {stage_words[7][22:0], stage_words[6:0]};
  assign readback_words = readback_data;

  // ACCESS CONTROL
  assign stage_data_access = ctl_addr[7:3] == 5'b00000;
  assign readback_access = ctl_addr[7:3] == 5'b00010;
  assign word_select = ctl_addr[2:0];
  assign irq_bits = ctl_wdata[1:0];
  assign staging_access = ctl_addr <= ADDRESS_COMMAND;
  assign core_access = readback_access || (ctl_addr >= ADDRESS_SEC_COUNT && ctl_addr <= ADDRESS_ERROR_SNAPSHOT);
  assign held_off = (busy || core_reset_sync) && (ctl_write ? staging_access : core_access);
  assign serve = ctl_req && !ctl_ack && !ctl_rst && port_open && !held_off;
  assign serve_write = serve && ctl_write;
  assign serve_read = serve && !ctl_write;

  // STAGING REGISTERS
  // The staging fields and the command fields are never reset. The core may
  // still be capturing them for a few core cycles after a control reset.
  always_ff @(posedge ctl_clk) begin
    if (serve_write && stage_data_access) begin
      stage_words[word_select] <= ctl_wdata;
    end
    if (serve_write && ctl_addr == ADDRESS_STAGE_ADDR) begin
      stage_address <= ctl_wdata[7:0];
      stage_table <= ctl_wdata[12:8];
    end
    if (serve_write && ctl_addr == ADDRESS_STAGE_INJECT) begin
      inject_bit_a <= ctl_wdata[7:0];
      inject_flip_a <= ctl_wdata[8];
      inject_bit_b <= ctl_wdata[23:16];
      inject_flip_b <= ctl_wdata[24];
    end
    if (command_start) begin
      command_op <= ctl_wdata[1:0];
      command_clear <= ctl_wdata[2];
      command_miss_action <= ctl_wdata[5:4];
    end
  end

  // COMMAND HANDSHAKE
  assign command_start = serve_write && ctl_addr == ADDRESS_COMMAND;
  assign command_end = request && (acknowledge_sync || abort_sync);

  // Busy waits until the request has been low for three cycles, so that a
  // request dropped by a control reset just as the core takes it shows up as
  // core activity first. This assumes the core answers a request within one
  // ctl_clk cycle, as it does in functional mode.
  assign core_idle = !request && request_history == 2'b00 && !acknowledge_sync && !abort_sync && !active_sync;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      request <= 1'b0;
      busy <= 1'b1;
      done <= 1'b0;
      aborted <= 1'b0;
      command_written <= 1'b0;
      request_history <= 2'b11;
    end else begin
      request_history <= {request_history[0], request};
      if (command_start) begin
        request <= 1'b1;
        busy <= 1'b1;
        done <= 1'b0;
        aborted <= 1'b0;
        command_written <= 1'b1;
      end else if (command_end) begin
        request <= 1'b0;
        done <= !abort_sync;
        aborted <= abort_sync;
      end else if (core_idle) begin
        busy <= 1'b0;
      end
    end
  end

  // INTERRUPTS
  // Bit 0 is set at each rise of the core's error notice, which the core
  // raises once for each rise of its error flag (mle_core_cmd). The previous
  // value follows the notice through a control reset, so a notice that is up
  // at the reset sets nothing.
  assign error_rise = error_notice_sync && !notice_previous;

  always_ff @(posedge ctl_clk) begin
    notice_previous <= error_notice_sync;
  end

  always_comb begin
    irq_enable_next = irq_enable;
    irq_status_next = irq_status;
    if (serve_write && ctl_addr == ADDRESS_IRQ_ENABLE) begin
      irq_enable_next = irq_bits;
    end
    if (serve_write && ctl_addr == ADDRESS_IRQ_STATUS) begin
      irq_status_next = irq_status & ~irq_bits;
    end
    irq_status_next = irq_status_next | {command_end, error_rise};
  end

  // The interrupt is registered from the next state so that it follows
  // IRQ_STATUS and IRQ_ENABLE without a cycle of lag.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      irq_enable <= 2'b00;
      irq_status <= 2'b00;
      ctl_irq <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      irq_status <= irq_status_next;
      ctl_irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ DATA
  assign command_value = command_written ? {26'd0, command_miss_action, 1'b0, command_clear, command_op} : 32'd0;
  assign status_value = {23'd0, active_sync, abort_sync, acknowledge_sync, request, error_flag_sync, core_reset_sync, aborted, done, busy};

  always_comb begin
    read_value = 32'd0;
    if (stage_data_access) begin
      read_value = stage_words[word_select];
    end else if (readback_access) begin
      read_value = readback_words[word_select];
    end else begin
      case (ctl_addr)
        ADDRESS_STAGE_ADDR: read_value = {19'd0, stage_table, stage_address};
        ADDRESS_STAGE_INJECT: read_value = {7'd0, inject_flip_b, inject_bit_b, 7'd0, inject_flip_a, inject_bit_a};
        ADDRESS_COMMAND: read_value = command_value;
        ADDRESS_STATUS: read_value = status_value;
        ADDRESS_IRQ_ENABLE: read_value = {30'd0, irq_enable};
        ADDRESS_IRQ_STATUS: read_value = {30'd0, irq_status};
        ADDRESS_SEC_COUNT: read_value = {16'd0, sec_snapshot};
        ADDRESS_DED_COUNT: read_value = {16'd0, ded_snapshot};
        ADDRESS_ERROR_SNAPSHOT: read_value = {29'd0, error_snapshot};
        ADDRESS_ID: read_value = IDENTITY;
        default: read_value = 32'd0;
      endcase
    end
  end

  // PORT OUTPUTS
  // The port opens one edge after the reset synchronizer releases, so that
  // the first access served is the one sampled at the fourth edge after
  // ctl_rst_n rises.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      port_open <= 1'b0;
      ctl_ack <= 1'b0;
      ctl_rdata <= 32'd0;
    end else begin
      port_open <= 1'b1;
      ctl_ack <= serve;
      ctl_rdata <= serve_read ? read_value : 32'd0;
    end
  end

endmodule
