// Register file models against a word array: masked writes, held reads, and a read that meets a write.
`timescale 1ns/1ps

module sram_tb;

    logic        clk = 1'b0;
    logic        wen = 1'b0;
    logic [6:0]  waddr = '0;
    logic [63:0] wdata = '0;
    logic [63:0] wmask = '0;
    logic        ren = 1'b0;
    logic [6:0]  raddr = '0;
    wire  [63:0] rdata_large;
    wire  [63:0] rdata_small;

    fakeregfile_128x64 u_large (
        .wclk (clk), .wen_in (wen), .waddr_in (waddr), .wdata_in (wdata), .wmask_in (wmask),
        .rclk (clk), .ren_in (ren), .raddr_in (raddr), .rdata_out (rdata_large)
    );

    fakeregfile_64x64 u_small (
        .wclk (clk), .wen_in (wen), .waddr_in (waddr[5:0]), .wdata_in (wdata), .wmask_in (wmask),
        .rclk (clk), .ren_in (ren), .raddr_in (raddr[5:0]), .rdata_out (rdata_small)
    );

    always #0.5 clk = ~clk;

    // REFERENCE
    logic [63:0] model [0:127];
    logic [63:0] expected = 'x;  // last word read, held into the next phase
    bit          unknown = 1'b1;
    int          errors = 0;
    int          reads = 0;
    int          collisions = 0;
    int          holds = 0;
    bit          four_state;
    logic        probe;
    bit          broken;

    function automatic void compare(string name, logic [63:0] got, logic [63:0] want, bit unknown, int cycle);
        if (unknown) begin
            if (four_state && got !== 'x) begin
                errors++;
                $display("MISMATCH %s cycle %0d: a read that met a write gave %h", name, cycle, got);
            end
        end else if (got !== want) begin
            errors++;
            if (errors <= 10) begin
                $display("MISMATCH %s cycle %0d: got %h want %h", name, cycle, got, want);
            end
        end
    endfunction

    // The small model is checked only in the phase that keeps every address
    // below 64, where both models see the same accesses. It is checked from
    // that phase's first read on, because until then it holds a word that the
    // other phase read.
    task automatic run(int words, int cycles);
        bit small_read = 1'b0;
        @(negedge clk);
        for (int word = 0; word < words; word++) begin
            wen = 1'b1;
            waddr = word[6:0];
            wdata = {$urandom(), $urandom()};
            wmask = '1;
            model[word] = wdata ^ {63'd0, broken};
            @(negedge clk);
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            wen = $urandom_range(0, 1);
            waddr = 7'($urandom_range(0, words - 1));
            wdata = {$urandom(), $urandom()};
            wmask = {$urandom(), $urandom()};
            ren = $urandom_range(0, 2) != 0;
            raddr = $urandom_range(0, 7) == 0 ? waddr : 7'($urandom_range(0, words - 1));
            @(posedge clk);
            #0.1;
            if (ren) begin
                reads++;
                unknown = wen && raddr == waddr;
                collisions += unknown;
                expected = model[raddr];
                small_read = 1'b1;
            end else begin
                holds++;
            end
            if (wen) begin
                model[waddr] = (model[waddr] & ~wmask) | (wdata & wmask);
            end
            compare("fakeregfile_128x64", rdata_large, expected, unknown, cycle);
            if (words <= 64 && small_read) begin
                compare("fakeregfile_64x64", rdata_small, expected, unknown, cycle);
            end
            @(negedge clk);
        end
        wen = 1'b0;
        ren = 1'b0;
    endtask

    initial begin
        probe = 1'bx;
        four_state = $isunknown(probe);
        broken = $test$plusargs("break_reference");
        run(128, 20000);
        run(64, 20000);
        if (errors == 0 && collisions > 0 && holds > 0) begin
            $display("PASS register file models: %0d reads, %0d held, %0d met a write, unknowns %s",
                     reads, holds, collisions, four_state ? "checked" : "not visible");
        end else begin
            $error("FAIL register file models: %0d errors in %0d reads", errors, reads);
        end
        $finish;
    end

endmodule
