// Shared state of the loopback self-test models.
package loop_pkg;

  string window_queue [$];            // expected windows, hex with a CRC for LSEQ 0
  int    windows_sent_total = 0;
  int    wrong_byte_window = -1;
  int    bad_crc_window = -1;
  string standin_windows [$];         // windows the stand-in releases as they close

endpackage
