{
  "$schema": "https://raw.githubusercontent.com/YosysHQ/yosys/main/misc/jny.schema.json",
  "generator": "Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)",
  "version": "0.0.1",
  "invocation": "write_jny -no-connections ../model/design.json ",
  "features": ["attributes", "properties"],
  "modules": [
      {
        "name": "slave_gates",
        "cell_sorts": [
          {
            "type": "$dff",
            "ports": [
                {
                  "name": "CLK",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "D",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "Q",
                  "direction": "",
                  "range": [0, 0]
                }
            ],
            "cells": [
                {
                  "name": "$driver$cleared",
                  "attributes": {
                    "src": "slave_gates.sv:59.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$driver$gates_before",
                  "attributes": {
                    "src": "slave_gates.sv:59.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000010"
                  }
                },
                {
                  "name": "$driver$level_before",
                  "attributes": {
                    "src": "slave_gates.sv:59.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$driver$moved_off_rise",
                  "attributes": {
                    "src": "slave_gates.sv:59.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$driver$started",
                  "attributes": {
                    "src": "slave_gates.sv:59.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$driver$u_clock_reset.axil_phase",
                  "attributes": {
                    "src": "clock_reset.sv:131.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$driver$u_clock_reset.clear_delay",
                  "attributes": {
                    "src": "clock_reset.sv:53.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000011"
                  }
                },
                {
                  "name": "$driver$u_clock_reset.flag_hold",
                  "attributes": {
                    "src": "clock_reset.sv:107.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000011"
                  }
                },
                {
                  "name": "$driver$u_clock_reset.slave_answer_gate",
                  "attributes": {
                    "src": "clock_reset.sv:140.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$driver$u_clock_reset.slave_hold",
                  "attributes": {
                    "src": "clock_reset.sv:91.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000011"
                  }
                },
                {
                  "name": "$driver$u_clock_reset.slave_ready_gate",
                  "attributes": {
                    "src": "clock_reset.sv:140.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$driver$u_clock_reset.u_axil_sync.stage1",
                  "attributes": {
                    "src": "sync_cell.sv:14.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$driver$u_clock_reset.u_axil_sync.stage2",
                  "attributes": {
                    "src": "sync_cell.sv:14.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$driver$u_clock_reset.u_core_sync.stage1",
                  "attributes": {
                    "src": "sync_cell.sv:14.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$driver$u_clock_reset.u_core_sync.stage2",
                  "attributes": {
                    "src": "sync_cell.sv:14.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$driver$u_clock_reset.u_divider.phase",
                  "attributes": {
                    "src": "clock_divider.sv:17.3"
                  },
                  "parameters": {
                    "CLK_POLARITY": "00000000000000000000000000000001",
                    "WIDTH": "00000000000000000000000000000001"
                  }
                }
            ]
          },
          {
            "type": "$ne",
            "ports": [
                {
                  "name": "A",
                  "direction": "io",
                  "range": [2, 0]
                },
                {
                  "name": "B",
                  "direction": "io",
                  "range": [2, 0]
                },
                {
                  "name": "Y",
                  "direction": "",
                  "range": [0, 0]
                }
            ],
            "cells": [
                {
                  "name": "$95",
                  "attributes": {
                    "src": "slave_gates.sv:57.30-57.83"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000010",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000010",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                }
            ]
          },
          {
            "type": "$mux",
            "ports": [
                {
                  "name": "A",
                  "direction": "io",
                  "range": [3, 0]
                },
                {
                  "name": "B",
                  "direction": "io",
                  "range": [3, 0]
                },
                {
                  "name": "S",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "Y",
                  "direction": "",
                  "range": [3, 0]
                }
            ],
            "cells": [
                {
                  "name": "$procmux$1",
                  "attributes": {
                    "src": "clock_reset.sv:111.7-111.37|clock_reset.sv:110.10-111.37"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000011"
                  }
                },
                {
                  "name": "$procmux$10",
                  "attributes": {
                    "src": "slave_gates.sv:75.7-75.22|slave_gates.sv:74.5-75.22"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$procmux$12",
                  "attributes": {
                    "src": "slave_gates.sv:73.7-73.74|slave_gates.sv:72.5-73.74"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$procmux$14",
                  "attributes": {
                    "src": "clock_reset.sv:95.7-95.39|clock_reset.sv:94.10-95.39"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000011"
                  }
                },
                {
                  "name": "$procmux$21",
                  "attributes": {
                    "full_case": "00000000000000000000000000000001",
                    "src": "clock_reset.sv:93.7-93.33|clock_reset.sv:92.5-95.39"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000011"
                  }
                },
                {
                  "name": "$procmux$23",
                  "attributes": {
                    "src": "slave_gates.sv:65.7-65.23|slave_gates.sv:64.5-65.23"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$procmux$26",
                  "attributes": {
                    "full_case": "00000000000000000000000000000001",
                    "src": "clock_divider.sv:19.7-19.21|clock_divider.sv:18.5-21.23"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$procmux$28",
                  "attributes": {
                    "src": "clock_reset.sv:141.22-144.8|clock_reset.sv:141.5-144.8"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$procmux$30",
                  "attributes": {
                    "src": "clock_reset.sv:141.22-144.8|clock_reset.sv:141.5-144.8"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$procmux$33",
                  "attributes": {
                    "full_case": "00000000000000000000000000000001",
                    "src": "clock_reset.sv:133.7-133.26|clock_reset.sv:132.5-135.33"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$procmux$35",
                  "attributes": {
                    "src": "slave_gates.sv:81.7-81.23|slave_gates.sv:80.5-81.23"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$procmux$8",
                  "attributes": {
                    "full_case": "00000000000000000000000000000001",
                    "src": "clock_reset.sv:109.7-109.32|clock_reset.sv:108.5-111.37"
                  },
                  "parameters": {
                    "WIDTH": "00000000000000000000000000000011"
                  }
                }
            ]
          },
          {
            "type": "$reduce_bool",
            "ports": [
                {
                  "name": "A",
                  "direction": "io",
                  "range": [3, 0]
                },
                {
                  "name": "Y",
                  "direction": "",
                  "range": [0, 0]
                }
            ],
            "cells": [
                {
                  "name": "$48",
                  "attributes": {
                    "src": "clock_reset.sv:110.15-110.32"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000011",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$71",
                  "attributes": {
                    "src": "clock_reset.sv:142.46-142.64"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000011",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                }
            ]
          },
          {
            "type": "$sub",
            "ports": [
                {
                  "name": "A",
                  "direction": "io",
                  "range": [3, 0]
                },
                {
                  "name": "B",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "Y",
                  "direction": "",
                  "range": [3, 0]
                }
            ],
            "cells": [
                {
                  "name": "$39",
                  "attributes": {
                    "src": "clock_reset.sv:95.21-95.38"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000011",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000011"
                  }
                },
                {
                  "name": "$51",
                  "attributes": {
                    "src": "clock_reset.sv:111.20-111.36"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000011",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000011"
                  }
                }
            ]
          },
          {
            "type": "$logic_or",
            "ports": [
                {
                  "name": "A",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "B",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "Y",
                  "direction": "",
                  "range": [0, 0]
                }
            ],
            "cells": [
                {
                  "name": "$34",
                  "attributes": {
                    "src": "clock_reset.sv:89.26-89.62"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$35",
                  "attributes": {
                    "src": "clock_reset.sv:89.26-89.79"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$68",
                  "attributes": {
                    "src": "clock_reset.sv:138.24-138.106"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$72",
                  "attributes": {
                    "src": "clock_reset.sv:142.28-142.65"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$74",
                  "attributes": {
                    "src": "clock_reset.sv:143.28-143.63"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                }
            ]
          },
          {
            "type": "$logic_not",
            "ports": [
                {
                  "name": "A",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "Y",
                  "direction": "",
                  "range": [0, 0]
                }
            ],
            "cells": [
                {
                  "name": "$109",
                  "attributes": {
                    "src": "slave_gates.sv:75.15-75.20"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$114",
                  "attributes": {
                    "src": "slave_gates.sv:81.15-81.21"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$15",
                  "attributes": {
                    "src": "clock_divider.sv:21.16-21.22"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$33",
                  "attributes": {
                    "src": "clock_reset.sv:89.46-89.62"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$45",
                  "attributes": {
                    "src": "clock_reset.sv:105.25-105.41"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$62",
                  "attributes": {
                    "src": "clock_reset.sv:138.25-138.36"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$65",
                  "attributes": {
                    "src": "clock_reset.sv:138.40-138.68"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$91",
                  "attributes": {
                    "src": "slave_gates.sv:56.29-56.42"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                }
            ]
          },
          {
            "type": "$eq",
            "ports": [
                {
                  "name": "A",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "B",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "Y",
                  "direction": "",
                  "range": [0, 0]
                }
            ],
            "cells": [
                {
                  "name": "$106",
                  "attributes": {
                    "src": "slave_gates.sv:73.15-73.72"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                }
            ]
          },
          {
            "type": "$check",
            "ports": [
                {
                  "name": "A",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "ARGS",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "EN",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "TRG",
                  "direction": "io",
                  "range": [0, 0]
                }
            ],
            "cells": [
                {
                  "name": "_witness_.check_104",
                  "attributes": {
                    "hdlname": "_witness_ check_104",
                    "src": "slave_gates.sv:73.7-73.74"
                  },
                  "parameters": {
                    "ARGS_WIDTH": "00000000000000000000000000000000",
                    "FLAVOR": "assert",
                    "FORMAT": true,
                    "PRIORITY": "11111111111111111111111111111111",
                    "TRG_ENABLE": "00000000000000000000000000000000",
                    "TRG_POLARITY": true,
                    "TRG_WIDTH": "00000000000000000000000000000000"
                  }
                },
                {
                  "name": "_witness_.check_107",
                  "attributes": {
                    "hdlname": "_witness_ check_107",
                    "src": "slave_gates.sv:75.7-75.22"
                  },
                  "parameters": {
                    "ARGS_WIDTH": "00000000000000000000000000000000",
                    "FLAVOR": "assert",
                    "FORMAT": true,
                    "PRIORITY": "11111111111111111111111111111110",
                    "TRG_ENABLE": "00000000000000000000000000000000",
                    "TRG_POLARITY": true,
                    "TRG_WIDTH": "00000000000000000000000000000000"
                  }
                },
                {
                  "name": "_witness_.check_112",
                  "attributes": {
                    "hdlname": "_witness_ check_112",
                    "src": "slave_gates.sv:81.7-81.23"
                  },
                  "parameters": {
                    "ARGS_WIDTH": "00000000000000000000000000000000",
                    "FLAVOR": "assume",
                    "FORMAT": true,
                    "PRIORITY": "11111111111111111111111111111111",
                    "TRG_ENABLE": "00000000000000000000000000000000",
                    "TRG_POLARITY": true,
                    "TRG_WIDTH": "00000000000000000000000000000000"
                  }
                }
            ]
          },
          {
            "type": "$logic_and",
            "ports": [
                {
                  "name": "A",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "B",
                  "direction": "io",
                  "range": [0, 0]
                },
                {
                  "name": "Y",
                  "direction": "",
                  "range": [0, 0]
                }
            ],
            "cells": [
                {
                  "name": "$101",
                  "attributes": {
                    "src": "slave_gates.sv:63.23-63.48"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$50",
                  "attributes": {
                    "src": "clock_reset.sv:110.14-110.51"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$66",
                  "attributes": {
                    "src": "clock_reset.sv:138.25-138.68"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$67",
                  "attributes": {
                    "src": "clock_reset.sv:138.74-138.105"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$92",
                  "attributes": {
                    "src": "slave_gates.sv:56.18-56.42"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$93",
                  "attributes": {
                    "src": "slave_gates.sv:56.18-56.54"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$96",
                  "attributes": {
                    "src": "slave_gates.sv:57.18-57.84"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                },
                {
                  "name": "$99",
                  "attributes": {
                    "src": "slave_gates.sv:63.23-63.39"
                  },
                  "parameters": {
                    "A_SIGNED": "00000000000000000000000000000000",
                    "A_WIDTH": "00000000000000000000000000000001",
                    "B_SIGNED": "00000000000000000000000000000000",
                    "B_WIDTH": "00000000000000000000000000000001",
                    "Y_WIDTH": "00000000000000000000000000000001"
                  }
                }
            ]
          }
        ],
        "attributes": {
            "keep": "00000000000000000000000000000001",
            "top": "00000000000000000000000000000001",
            "src": "slave_gates.sv:7.8"
        }
      }
  ]
}
