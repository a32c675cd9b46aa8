// Activity dump of the DUT

module utx_power_dump;
    string dump_file;

    // Start the dump when the bench enables the design, ahead of the window of either run
    initial begin
        if ($value$plusargs("power_dump=%s", dump_file)) begin
            wait (utx_tb.enable_model);
            $display("%t   activity dump to %0s", $realtime, dump_file);
            $dumpfile(dump_file);
            $dumpvars(1, utx_tb.dut);
        end
    end
endmodule

bind utx_tb utx_power_dump u_power_dump ();
