library (block_func_SS) {
  time_unit : "1ps";
  voltage_unit : "1v";
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  nom_voltage : 0.63;
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("q") {
      direction : output;
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[1]") {
        direction : input;
      }
      pin("d[0]") {
        direction : input;
      }
    }
  }
}
