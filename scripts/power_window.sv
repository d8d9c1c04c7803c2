// Activity window for the idle power check, bound into the testbench
//
// The run ends with the window, so its own checks are never reached and it
// never prints BENCH PASS.

`timescale 1ns/1ps

module power_window;
    real start_ns;
    real window_ns;
    string file_name;

    initial begin
        if ($value$plusargs("power_start_ns=%f", start_ns)
            && $value$plusargs("power_window_ns=%f", window_ns)
            && $value$plusargs("power_file=%s", file_name)) begin
            #(start_ns * 1ns);
            $display("POWER WINDOW %0.3f ns to %0.3f ns into %s", start_ns, start_ns + window_ns, file_name);
            // The simulator writes the whole design whatever the scope, and
            // counts the time before the window as low time, so
            // scripts/power_activity.py cuts the file back to the window.
            $dumpfile(file_name);
            $dumpvars(0, b2c_tb.dut);
            #(window_ns * 1ns);
            $dumpflush;
            $finish;
        end
    end
endmodule

bind b2c_tb power_window u_power_window();
