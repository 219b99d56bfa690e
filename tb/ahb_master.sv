// AHB-Lite master for the raycaster bench, one transfer at a time
`timescale 1ns/1ps

module ahb_master (
    input  logic        clk,
    input  logic        judge,

    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic        hreadyout,
    input  logic [31:0] hrdata,
    input  logic        hresp
);

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    int failures;
    int transfers;
    bit busy;

    initial begin
        hsel = 1'b0;
        haddr = '0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = '0;
        failures = 0;
        transfers = 0;
        busy = 1'b0;
    end

    function automatic void fail(input string message);
        failures++;
        $display("BENCH FAIL ahb: %s (at %0t)", message, $time);
    endfunction

    // An idle bus must see OKAY with no wait state
    always @(negedge clk) begin
        if (judge && !busy && (!hreadyout || hresp))
            fail($sformatf("idle bus sees HREADYOUT %b HRESP %b", hreadyout, hresp));
    end

    // Transfers are queued and run by one process, so that each call site stays small
    logic        queued_write [$];
    logic [11:0] queued_addr [$];
    logic [2:0]  queued_size [$];
    logic [31:0] queued_data [$];
    int          issued;
    int          served;
    logic [31:0] result_data;
    bit          result_error;
    int          result_waits;
    realtime     result_address_time;

    initial begin
        issued = 0;
        served = 0;
        result_data = '0;
        result_error = 1'b0;
        result_waits = 0;
        result_address_time = 0;
    end

    // Inputs change 0.1 ns after a rising edge and outputs are sampled at the falling edge
    // before the next one. The simulator turns nonblocking assignments in initial
    // processes into blocking ones, so driving right at the edge would race the flops.
    initial begin
        forever begin
            logic        write;
            logic [11:0] addr;
            logic [2:0]  size;
            logic [31:0] wdata;
            logic        ready;
            logic [31:0] rdata;
            bit          error;
            bit          first_error;
            int          waits;
            realtime     address_time;

            wait (issued > served);
            write = queued_write.pop_front();
            addr = queued_addr.pop_front();
            size = queued_size.pop_front();
            wdata = queued_data.pop_front();

            @(posedge clk);
            #0.1;
            busy = 1'b1;
            hsel = 1'b1;
            htrans = NONSEQ;
            haddr = addr;
            hwrite = write;
            hsize = size;

            @(negedge clk);
            if (judge && !hreadyout)
                fail($sformatf("address phase of %h not taken, HREADYOUT low", addr));
            @(posedge clk);
            address_time = $realtime;
            #0.1;
            hsel = 1'b0;
            htrans = IDLE;
            hwdata = write ? wdata : 32'h0;

            waits = 0;
            forever begin
                @(negedge clk);
                ready = hreadyout;
                rdata = hrdata;
                error = hresp;
                @(posedge clk);
                if (waits == 0)
                    first_error = error;
                if (ready)
                    break;
                if (!error && judge)
                    fail($sformatf("wait state on %h", addr));
                waits++;
                if (waits > 16) begin
                    fail($sformatf("transfer to %h never completes", addr));
                    break;
                end
            end
            if (error && waits != 1 && judge)
                fail($sformatf("ERROR response on %h took %0d cycles, not two", addr, waits + 1));
            if (first_error && !error && judge)
                fail($sformatf("ERROR response on %h ends with OKAY in its second cycle", addr));

            // HWDATA is inverted once the data phase is over, while HWRITE and HADDR hold.
            // A register that also loads in the idle cycles after a write then reads back wrong.
            #0.1;
            hwdata = ~hwdata;
            result_data = rdata;
            result_error = error;
            result_waits = waits;
            result_address_time = address_time;
            transfers++;
            busy = 1'b0;
            served++;
        end
    end

    task automatic transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
        int ticket;
        queued_write.push_back(write);
        queued_addr.push_back(addr);
        queued_size.push_back(size);
        queued_data.push_back(wdata);
        ticket = issued;
        issued++;
        wait (served > ticket);
        rdata = result_data;
        error = result_error;
    endtask

    // A transfer with its response cycles and the time of its address phase edge
    task automatic probe(input bit write, input logic [11:0] addr, input logic [2:0] size,
                         input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                         output int waits, output realtime address_time);
        transfer(write, addr, size, wdata, rdata, error);
        waits = result_waits;
        address_time = result_address_time;
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit          error;
        transfer(1'b1, addr, 3'd2, data, unused, error);
        if (error && judge)
            fail($sformatf("ERROR response on a word write to %h", addr));
    endtask

    task automatic read(input logic [11:0] addr, output logic [31:0] data);
        bit error;
        transfer(1'b0, addr, 3'd2, 32'h0, data, error);
        if (error && judge)
            fail($sformatf("ERROR response on a word read of %h", addr));
    endtask

    task automatic read_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                               input string what);
        logic [31:0] data;
        read(addr, data);
        if ((data & mask) != expected)
            fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
    endtask

    // Any size other than a word must get the two-cycle ERROR response
    task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size);
        logic [31:0] data;
        bit          error;
        transfer(write, addr, size, 32'hFFFF_FFFF, data, error);
        if (!error)
            fail($sformatf("size %0d %s of %h got OKAY, not ERROR", size, write ? "write" : "read", addr));
    endtask

endmodule
