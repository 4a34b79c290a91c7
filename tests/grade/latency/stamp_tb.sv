// Bench time stamps

`timescale 1ns/1ps

module stamp_tb;

  import mezz_enc_tb_time::now_ps;

  longint release_ps;
  longint read_ps;
  longint release_cast;
  longint read_cast;

  initial begin
    // Release a reset, then start a read 124 ps later
    #33176.520;
    release_ps = now_ps();
    release_cast = longint'($realtime * 1000.0 + 0.5);
    #0.124;
    read_ps = now_ps();
    read_cast = longint'($realtime * 1000.0 + 0.5);

    $display("release at %0.3f ns: now_ps %0d, realtime cast %0d", 33176.520, release_ps, release_cast);
    $display("read at    %0.3f ns: now_ps %0d, realtime cast %0d", 33176.644, read_ps, read_cast);
    $display("now_ps apart by %0d ps, realtime cast apart by %0d ps", read_ps - release_ps, read_cast - release_cast);
    if (release_ps != 64'd33176520 || read_ps - release_ps != 64'd124) $error("now_ps does not stamp in picoseconds");
    else $display("STAMP PASS");
    $finish;
  end

endmodule
