library (kit_cells_SS) {
  time_unit : "1ps";
  cell (BUFx2_ASAP7_75t_L) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1.44, 2.88");
          values ( \
            "10.0, 20.0", \
            "30.0, 40.0" \
          );
        }
        rise_transition (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("1.44, 2.88");
          values ( \
            "5.0, 6.0", \
            "7.0, 8.0" \
          );
        }
      }
    }
  }
  cell(fakeram7_256x32) {
    pin(rd_out) {
      direction : output;
      timing() {
        related_pin : "clk";
        cell_fall(mem_out_delay_template) {
          index_1 ("0.009, 0.227");
          values ( \
            "100.0, 200.0" \
          );
        }
      }
    }
  }
}
