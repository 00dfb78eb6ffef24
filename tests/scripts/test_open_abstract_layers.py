"""Opening a layer in a block's abstract."""

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "open_abstract_layers.py")

LEF = """MACRO block
  PIN VDD
    PORT
      LAYER M6 ;
        RECT 0 1 10 1.2 ;
    END
  END VDD
  OBS
    LAYER M5 ;
     RECT 0 0 10 10 ;
    LAYER M6 ;
     RECT 0 0 10 10 ;
  END
END block
"""

DEF_HEAD = """VERSION 5.8 ;
DESIGN block ;
VIAS 1 ;
    - via5_6_wide + VIARULE M6_M5 + CUTSIZE 24 288 + LAYERS M5 V5 M6 + ROWCOL 1 2 ;
END VIAS
NETS 2 ;
    - a ( u1 A ) ( u2 Y )
      + ROUTED M2 ( 100 200 ) ( 300 * ) VIA23
      NEW M3 ( 300 200 ) ( * 900 ) ;
"""


def run(tmp_path, net_line):
    lef = tmp_path / "block.lef"
    lef.write_text(LEF)
    def_file = tmp_path / "block.def"
    def_file.write_text(DEF_HEAD + net_line + "END NETS\nEND DESIGN\n")
    result = subprocess.run([sys.executable, SCRIPT, "--def", str(def_file), "--lef", str(lef), "M6"],
                            capture_output=True, text=True)
    return result, lef.read_text()


def test_opens_unused_layer(tmp_path):
    result, lef = run(tmp_path, "    - b ( u3 A ) ( u4 Y ) + ROUTED M4 ( 0 0 ) ( 500 * ) VIA45 ;\n")
    assert result.returncode == 0, result.stderr
    obs = lef.split("OBS")[1]
    assert "LAYER M5" in obs and "LAYER M6" not in obs
    assert "LAYER M6" in lef.split("OBS")[0]


def test_refuses_wire_on_layer(tmp_path):
    result, lef = run(tmp_path, "    - b ( u3 A ) ( u4 Y ) + ROUTED M6 ( 0 0 ) ( 500 * ) ;\n")
    assert result.returncode != 0
    assert lef == LEF


def test_refuses_stock_via_onto_layer(tmp_path):
    result, lef = run(tmp_path, "    - b ( u3 A ) ( u4 Y ) + ROUTED M5 ( 0 0 ) ( 0 500 ) VIA56 ;\n")
    assert result.returncode != 0
    assert lef == LEF


def test_refuses_defined_via_onto_layer(tmp_path):
    result, lef = run(tmp_path, "    - b ( u3 A ) ( u4 Y ) + ROUTED M5 ( 0 0 ) ( 0 500 ) via5_6_wide ;\n")
    assert result.returncode != 0
    assert lef == LEF
