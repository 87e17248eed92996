// APB register slave and the crossings between the APB and core clocks.
module dcu_apb_regs (
  // APB DOMAIN
  input  logic        pclk,
  input  logic        presetn,        // synchronized APB reset
  input  logic        core_alive,     // core reset seen in pclk, low at once with rst_n
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // Address bits 1:0 and the unused data bits are ignored by the register map.
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  output logic        cmd_op,
  output logic [1:0]  cmd_head,
  output logic [13:0] cmd_page,
  output logic [14:0] cmd_count,
  output logic        media_clean,
  input  logic        init_done,
  input  logic        cmd_busy,
  input  logic [14:0] result_pages,
  input  logic        result_error,
  input  logic        zero_busy,
  input  logic        count_error,
  input  logic [3:0]  epoch
);

  localparam logic [31:0] ID_VALUE = 32'h0DC0_0100;

  localparam logic [9:0] REG_ID        = 10'd0;
  localparam logic [9:0] REG_CTRL      = 10'd1;
  localparam logic [9:0] REG_STATUS    = 10'd2;
  localparam logic [9:0] REG_IRQ       = 10'd3;
  localparam logic [9:0] REG_CMD_PAGE  = 10'd4;
  localparam logic [9:0] REG_CMD_COUNT = 10'd5;
  localparam logic [9:0] REG_CMD       = 10'd6;
  localparam logic [9:0] REG_RESULT    = 10'd7;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_START,
    CORE_RUN,
    CORE_ACK
  } core_t;

  // APB SIDE
  logic        ready_reg;
  logic        slverr_reg;
  logic [31:0] rdata_reg;
  logic        irq_reg;
  logic        write_ctrl;
  logic        write_irq;
  logic        write_page;
  logic        write_count;
  logic        write_cmd;
  logic        core_lost;
  logic        complete;
  logic        ctrl_clean;
  logic        ctrl_irq_enable;
  logic        irq_cmd_done;
  logic        irq_count_error;
  logic [13:0] page_reg;
  logic [14:0] count_reg;
  logic [14:0] result_pages_reg;
  logic        result_error_reg;
  logic        result_aborted_reg;
  logic        request;            // command held for the core side
  logic        returning;          // command ended, core side not yet idle
  logic        hold_op;
  logic [1:0]  hold_head;
  logic [13:0] hold_page;
  logic [14:0] hold_count;
  logic        ready_seen;
  logic        error_seen;
  logic [1:0]  status_age;
  logic        busy_view;
  logic        core_seen;
  logic        core_refused;
  logic        core_access;

  // CORE SIDE
  core_t       core;
  logic        request_core;
  logic        ack;
  logic        link_busy;
  logic [14:0] result_hold_pages;
  logic        result_hold_error;

  // STATUS SEEN IN PCLK
  logic [3:0]  epoch_apb;
  logic        count_error_apb;
  logic        zero_busy_apb;
  logic        core_ready_apb;
  logic        link_busy_apb;
  logic        ack_apb;
  logic        core_alive_sync;
  logic        ready_sync_rst_n;

  // CROSSINGS
  dcu_sync #(
    .WIDTH(8)
  ) u_status_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     ({epoch, count_error, zero_busy, link_busy, ack}),
    .q     ({epoch_apb, count_error_apb, zero_busy_apb, link_busy_apb, ack_apb})
  );

  // core_alive falls at any phase of pclk. The handshake ends a command on this synchronized copy, so
  // that all its flops see a core reset at the same edge.
  dcu_sync #(
    .WIDTH(1)
  ) u_alive_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  // A core reset also clears the ready synchronizer, or a pulse shorter than a pclk cycle could leave
  // an old 1 in it after core_alive has returned. Its reset only drives both flops to 0: at the first edge
  // either may keep its value, and from the second both are 0.
  assign ready_sync_rst_n = presetn & core_alive;

  dcu_sync #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk   (pclk),
    .rst_n (ready_sync_rst_n),
    .d     (init_done),
    .q     (core_ready_apb)
  );

  dcu_sync #(
    .WIDTH(2)
  ) u_control_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({request, ctrl_clean}),
    .q     ({request_core, media_clean})
  );

  // ACCESS DECODE
  // Every access is decoded in the cycle before ready, including an access phase that was
  // already waiting when presetn ended, so that no master is left waiting.
  logic [9:0]  index;
  logic        mapped;
  logic        core_register;
  logic        access_error;
  logic [31:0] read_value;

  assign index = apb_addr[11:2];
  assign mapped = (index <= REG_RESULT);
  assign core_register = (index == REG_CMD) | (index == REG_RESULT);
  // core_seen falls at once with rst_n, so only single flops read it: STATUS bit 0 and core_refused.
  assign core_seen = core_ready_apb & core_alive;
  assign busy_view = request | returning | link_busy_apb | ack_apb;
  assign access_error = ~mapped
                      | ((index == REG_CMD) & apb_write & busy_view);

  always_comb begin
    case (index)
      REG_ID:        read_value = ID_VALUE;
      REG_CTRL:      read_value = {30'b0, ctrl_irq_enable, ctrl_clean};
      REG_STATUS:    read_value = {24'b0, epoch_apb, count_error_apb, zero_busy_apb, busy_view, core_seen};
      REG_IRQ:       read_value = {30'b0, irq_count_error, irq_cmd_done};
      REG_CMD_PAGE:  read_value = {18'b0, page_reg};
      REG_CMD_COUNT: read_value = {17'b0, count_reg};
      REG_RESULT:    read_value = {14'b0, result_aborted_reg, result_error_reg, 1'b0, result_pages_reg};
      default:       read_value = '0;
    endcase
  end

  assign complete = apb_sel & apb_enable & ready_reg;

  // A core reset that starts between the setup and access phases still fails the access at the port. The
  // unit's own outcome follows core_refused alone, since the master can sample apb_slverr before or after
  // the fall reaches it.
  assign core_lost = core_access & (core_refused | ~core_alive);

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ready_reg <= 1'b0;
      slverr_reg <= 1'b0;
      rdata_reg <= '0;
      write_ctrl <= 1'b0;
      write_irq <= 1'b0;
      write_page <= 1'b0;
      write_count <= 1'b0;
      write_cmd <= 1'b0;
      core_access <= 1'b0;
      core_refused <= 1'b0;
    end else begin
      ready_reg <= apb_sel & ~ready_reg;
      if (apb_sel && !ready_reg) begin
        slverr_reg <= access_error;
        core_access <= core_register;
        core_refused <= ~core_seen;
        rdata_reg <= (apb_write || access_error) ? 32'b0 : read_value;
        write_ctrl <= apb_write & ~access_error & (index == REG_CTRL);
        write_irq <= apb_write & ~access_error & (index == REG_IRQ);
        write_page <= apb_write & ~access_error & (index == REG_CMD_PAGE);
        write_count <= apb_write & ~access_error & (index == REG_CMD_COUNT);
        write_cmd <= apb_write & ~access_error & (index == REG_CMD);
      end
    end
  end

  // REGISTERS
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ctrl_clean <= 1'b0;
      ctrl_irq_enable <= 1'b0;
      irq_cmd_done <= 1'b0;
      irq_count_error <= 1'b0;
      page_reg <= '0;
      count_reg <= '0;
      ready_seen <= 1'b0;
      error_seen <= 1'b0;
      status_age <= '0;
      irq_reg <= 1'b0;
    end else begin
      ready_seen <= core_ready_apb;
      error_seen <= count_error_apb;
      if (status_age != 2'd3) begin
        status_age <= status_age + 2'd1;
      end

      if (complete && write_ctrl) begin
        ctrl_clean <= apb_wdata[0];
        ctrl_irq_enable <= apb_wdata[1];
      end
      // The end of initialisation uses up media_clean, even against a CTRL write in the same cycle.
      // The status synchronizer rises from its own reset after presetn, which is no such end.
      if (core_ready_apb && !ready_seen && status_age == 2'd3) begin
        ctrl_clean <= 1'b0;
      end

      if (complete && write_page) begin
        page_reg <= apb_wdata[13:0];
      end
      if (complete && write_count) begin
        count_reg <= apb_wdata[14:0];
      end

      if (complete && write_irq && apb_wdata[0]) begin
        irq_cmd_done <= 1'b0;
      end
      if (returning && !ack_apb && !link_busy_apb) begin
        irq_cmd_done <= 1'b1;
      end
      if (complete && write_irq && apb_wdata[1]) begin
        irq_count_error <= 1'b0;
      end
      if (count_error_apb && !error_seen) begin
        irq_count_error <= 1'b1;
      end

      irq_reg <= ctrl_irq_enable & (irq_cmd_done | irq_count_error);
    end
  end

  // COMMAND HANDSHAKE, APB SIDE
  // A CMD write that was not refused at its decode is taken, and its fields are held until the request has
  // dropped. A core reset that falls after the decode ends the command aborted, as a running one, on the
  // synchronized core_alive.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
      returning <= 1'b0;
      hold_op <= 1'b0;
      hold_head <= '0;
      hold_page <= '0;
      hold_count <= '0;
      result_pages_reg <= '0;
      result_error_reg <= 1'b0;
      result_aborted_reg <= 1'b0;
    end else begin
      if (complete && write_cmd && !core_refused && !request && !returning) begin
        hold_op <= apb_wdata[0];
        hold_head <= apb_wdata[5:4];
        hold_page <= page_reg;
        hold_count <= count_reg;
        request <= 1'b1;
      end

      // A finished command wins over a core reset seen in the same cycle.
      if (request) begin
        if (ack_apb) begin
          result_pages_reg <= result_hold_pages;
          result_error_reg <= result_hold_error;
          result_aborted_reg <= 1'b0;
          request <= 1'b0;
          returning <= 1'b1;
        end else if (!core_alive_sync) begin
          result_pages_reg <= '0;
          result_error_reg <= 1'b0;
          result_aborted_reg <= 1'b1;
          request <= 1'b0;
          returning <= 1'b1;
        end
      end

      if (returning && !ack_apb && !link_busy_apb) begin
        returning <= 1'b0;
      end
    end
  end

  assign apb_ready = ready_reg & presetn;
  assign apb_slverr = slverr_reg | core_lost;
  assign apb_rdata = (core_access & core_refused) ? 32'b0 : rdata_reg;
  assign apb_irq = irq_reg & presetn;

  // COMMAND HANDSHAKE, CORE SIDE
  // ack rises only when the sequencer has finished, so the result is stable while it is up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core <= CORE_IDLE;
      ack <= 1'b0;
      link_busy <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_op <= 1'b0;
      cmd_head <= '0;
      cmd_page <= '0;
      cmd_count <= '0;
    end else begin
      cmd_valid <= 1'b0;

      // The held fields are stable while the synchronized request is up.
      if (core == CORE_IDLE && request_core) begin
        cmd_op <= hold_op;
        cmd_head <= hold_head;
        cmd_page <= hold_page;
        cmd_count <= hold_count;
      end

      case (core)
        CORE_IDLE: begin
          if (request_core && init_done && !cmd_busy) begin
            cmd_valid <= 1'b1;
            link_busy <= 1'b1;
            core <= CORE_START;
          end
        end

        CORE_START: begin
          if (cmd_busy) begin
            core <= CORE_RUN;
          end
        end

        CORE_RUN: begin
          if (!cmd_busy) begin
            ack <= 1'b1;
            core <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (!request_core) begin
            ack <= 1'b0;
            link_busy <= 1'b0;
            core <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The result hold has no reset: a core reset must not change it while the APB side may still
  // be sampling it under an acknowledge that has not yet been seen to fall.
  always_ff @(posedge clk) begin
    if (core == CORE_RUN && !cmd_busy) begin
      result_hold_pages <= result_pages;
      result_hold_error <= result_error;
    end
  end

endmodule
