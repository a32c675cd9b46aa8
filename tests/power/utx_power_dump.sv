// Activity dump of the DUT

module utx_power_dump;
    string dump_file;

    // Dump the whole run from time zero, as the workload's power figure counts it; the idle
    // run's window lies inside it
    initial begin
        if ($value$plusargs("power_dump=%s", dump_file)) begin
            $display("%t   activity dump to %0s", $realtime, dump_file);
            $dumpfile(dump_file);
            $dumpvars(1, utx_tb.dut);
        end
    end
endmodule

bind utx_tb utx_power_dump u_power_dump ();
