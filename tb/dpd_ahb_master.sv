// AHB-Lite master for the testbenches, with checks on the slave's responses

module dpd_ahb_master #(
    parameter real DRIVE_DELAY = 0.2,
    parameter int RESET_SETTLE = 3
) (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [15:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [2:0]  hburst,
    output logic [3:0]  hprot,
    output logic [31:0] hwdata,
    output logic        hready,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp
);

    timeunit 1ns;
    timeprecision 1ps;

    // Transfer and response codes
    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] BUSY = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ = 2'b11;
    localparam logic [1:0] RESP_OKAY = 2'd0;
    localparam logic [1:0] RESP_ERROR = 2'd1;
    localparam logic [1:0] RESP_RESET = 2'd2;
    localparam logic [1:0] RESP_TIMEOUT = 2'd3;

    typedef struct {
        int          id;
        logic        sel;
        logic [1:0]  trans;
        logic        write;
        logic [2:0]  size;
        logic [15:0] addr;
        logic [31:0] wdata;
    } request_t;

    // Settings and counters the bench may read or set
    int unsigned max_wait = 20000;
    int unsigned protocol_errors = 0;
    int unsigned transfers = 0;
    int unsigned wait_cycles = 0;
    int unsigned last_wait = 0;
    bit checks_armed = 0;

    request_t pending[$];
    request_t address_phase;
    request_t data_phase;
    bit address_valid = 0;
    bit data_valid = 0;
    int next_id = 0;
    int unsigned data_wait = 0;
    int unsigned reset_edges = 0;
    bit error_first = 0;

    logic [31:0] result_rdata [int];
    logic [1:0]  result_resp [int];
    bit          result_done [int];
    event        completed;

    assign hready = hreadyout;

    initial begin
        hsel = 1'b0;
        haddr = '0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize = 3'd2;
        hburst = 3'd0;
        hprot = 4'b0011;
        hwdata = '0;
    end

    function automatic bit is_transfer(request_t request);
        return request.sel && (request.trans == NONSEQ || request.trans == SEQ);
    endfunction

    task automatic protocol_error(string text);
        protocol_errors++;
        $error("ahb: %s at %0t", text, $realtime);
    endtask

    task automatic finish(request_t request, logic [31:0] rdata, logic [1:0] resp);
        result_rdata[request.id] = rdata;
        result_resp[request.id] = resp;
        result_done[request.id] = 1'b1;
        transfers++;
    endtask

    task automatic drive_idle();
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
    endtask

    task automatic drive_address(request_t request);
        hsel = request.sel;
        htrans = request.trans;
        hwrite = request.write;
        hsize = request.size;
        haddr = request.addr;
        hburst = 3'd0;
    endtask

    // Bus engine: sample just before each edge, drive a little after it
    always begin
        @(posedge hclk);

        if (!hresetn) begin
            if (reset_edges <= RESET_SETTLE) begin
                reset_edges++;
            end

            if (reset_edges > RESET_SETTLE) begin
                checks_armed = 1'b1;
                if (hreadyout !== 1'b1) begin
                    protocol_error("HREADYOUT low during reset");
                end
                if (hresp !== 1'b0) begin
                    protocol_error("HRESP high during reset");
                end
            end

            if (data_valid) begin
                finish(data_phase, '0, RESP_RESET);
            end
            if (address_valid) begin
                finish(address_phase, '0, RESP_RESET);
            end
            data_valid = 1'b0;
            address_valid = 1'b0;
            error_first = 1'b0;
            data_wait = 0;
            -> completed;
            #(DRIVE_DELAY);
            drive_idle();
        end else begin
            reset_edges = 0;

            // Response checks
            if (checks_armed) begin
                if ($isunknown({hreadyout, hresp})) begin
                    protocol_error("HREADYOUT or HRESP unknown");
                end
                if (!(data_valid && is_transfer(data_phase))) begin
                    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                        protocol_error($sformatf("no OKAY without wait outside a transfer (hreadyout %b, hresp %b)",
                                                 hreadyout, hresp));
                    end
                end
                if (error_first) begin
                    if (hresp !== 1'b1 || hreadyout !== 1'b1) begin
                        protocol_error("second cycle of an ERROR response missing");
                    end
                end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
                    protocol_error("ERROR response without its first cycle");
                end
            end
            error_first = (hresp === 1'b1) && (hreadyout === 1'b0) && data_valid;

            // Data phase
            if (data_valid) begin
                if (hreadyout === 1'b1) begin
                    if (!data_phase.write && hresp === 1'b0 && is_transfer(data_phase) && checks_armed
                        && $isunknown(hrdata)) begin
                        protocol_error("HRDATA unknown on an OKAY read");
                    end
                    last_wait = data_wait;
                    finish(data_phase, hrdata, hresp ? RESP_ERROR : RESP_OKAY);
                    data_valid = 1'b0;
                    data_wait = 0;
                end else begin
                    data_wait++;
                    wait_cycles++;
                    if (data_wait > max_wait) begin
                        protocol_error($sformatf("HREADYOUT low for %0d cycles at 0x%04h", data_wait, data_phase.addr));
                        finish(data_phase, '0, RESP_TIMEOUT);
                        data_valid = 1'b0;
                        data_wait = 0;
                        error_first = 1'b0;
                    end
                end
            end

            // Address phase ends on HREADY high
            if (address_valid && hreadyout === 1'b1) begin
                data_phase = address_phase;
                data_valid = 1'b1;
                address_valid = 1'b0;
            end
            -> completed;

            #(DRIVE_DELAY);
            if (data_valid && data_phase.write) begin
                hwdata = data_phase.wdata;
            end
            if (!address_valid) begin
                if (pending.size() > 0) begin
                    address_phase = pending.pop_front();
                    address_valid = 1'b1;
                    drive_address(address_phase);
                end else begin
                    drive_idle();
                end
            end
        end
    end

    // Queue a transfer; its address phase starts at the next free edge
    task automatic ahb_post(input logic sel, input logic [1:0] trans, input logic write, input logic [2:0] size,
                            input logic [15:0] addr, input logic [31:0] wdata, output int id);
        request_t request;
        request.id = next_id;
        request.sel = sel;
        request.trans = trans;
        request.write = write;
        request.size = size;
        request.addr = addr;
        request.wdata = wdata;
        id = next_id;
        next_id++;
        result_done[id] = 1'b0;
        pending.push_back(request);
    endtask

    // Wait for a queued transfer to end
    task automatic ahb_collect(input int id, output logic [31:0] rdata, output logic [1:0] resp);
        while (!result_done[id]) begin
            @(completed);
        end
        rdata = result_rdata[id];
        resp = result_resp[id];
        result_done.delete(id);
        result_rdata.delete(id);
        result_resp.delete(id);
    endtask

    task automatic ahb_transfer(input logic sel, input logic [1:0] trans, input logic write, input logic [2:0] size,
                                input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic [1:0] resp);
        int id;
        ahb_post(sel, trans, write, size, addr, wdata, id);
        ahb_collect(id, rdata, resp);
    endtask

    task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
        logic [31:0] unused;
        ahb_transfer(1'b1, NONSEQ, 1'b1, 3'd2, addr, data, unused, resp);
    endtask

    task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
        ahb_transfer(1'b1, NONSEQ, 1'b0, 3'd2, addr, '0, data, resp);
    endtask

    task automatic ahb_wait_idle();
        while (pending.size() > 0 || address_valid || data_valid) begin
            @(completed);
        end
    endtask

endmodule
