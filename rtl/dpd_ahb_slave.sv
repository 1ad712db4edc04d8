// AHB-Lite slave port with wait states and the two-cycle ERROR response
//
// The slave takes one transfer at a time. It registers the address phase, registers the
// write data in the first data-phase cycle and then presents the access until the host
// answers it, holding HREADYOUT low meanwhile. Every transfer therefore has at least two
// wait states. While the hresetn pin is low the slave takes nothing, and HREADYOUT is high
// with OKAY.

module dpd_ahb_slave (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        hresetn_level,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        access_valid,
  output logic        access_write,
  output logic        access_word,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    ACCESS,
    OKAY,
    ERROR_FIRST,
    ERROR_SECOND
  } slave_state_t;

  slave_state_t state;
  logic bus_ready;
  logic transfer;

  // A state left from a cycle with the pin low holds nothing.
  assign bus_ready = !hresetn_level || state == IDLE || state == OKAY || state == ERROR_SECOND;
  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);

  // Transfer state. A transfer presented while the pin is low is taken at the edge and
  // dropped in the next cycle, unless that edge saw the pin high: this is the first cycle
  // after the release, and the transfer is kept. hrst is released a few hclk edges after
  // the pin, so a transfer taken in that gap is held in wait states, since the host
  // sequencer answers nothing in reset.
  always_ff @(posedge hclk) begin
    if (!hresetn_level) begin
      if (transfer) begin
        state <= DATA;
      end else begin
        state <= IDLE;
      end
    end else if (hrst) begin
      if (state == DATA || state == ACCESS) begin
        state <= ACCESS;
      end else if (transfer) begin
        state <= DATA;
      end else begin
        state <= IDLE;
      end
    end else begin
      case (state)
        DATA: begin
          state <= ACCESS;
        end
        ACCESS: begin
          if (access_done && access_error) begin
            state <= ERROR_FIRST;
          end else if (access_done) begin
            state <= OKAY;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          if (transfer) begin
            state <= DATA;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Address phase
  always_ff @(posedge hclk) begin
    if (bus_ready && transfer) begin
      access_write <= ahb_hwrite;
      access_word <= ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
      access_address <= ahb_haddr;
    end
  end

  // Write data, valid in the first data-phase cycle
  always_ff @(posedge hclk) begin
    if (state == DATA) begin
      access_wdata <= ahb_hwdata;
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if (hrst) begin
      ahb_hrdata <= '0;
    end else if (state == ACCESS && access_done && !access_error) begin
      ahb_hrdata <= access_rdata;
    end
  end

  assign access_valid = hresetn_level && state == ACCESS;
  assign ahb_hreadyout = bus_ready;
  assign ahb_hresp = hresetn_level && (state == ERROR_FIRST || state == ERROR_SECOND);

endmodule
