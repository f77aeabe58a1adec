"""Unit tests of flow/spef_merge.py"""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
import spef_merge  # noqa: E402

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 {t}
*C_UNIT 1 {c}
*R_UNIT 1 {r}
*L_UNIT 1 HENRY
"""

ROUTED = HEADER.format(t="NS", c="PF", r="OHM") + """
*NAME_MAP
*1 a\\.b
*2 n2
*3 u1
*4 u2
*5 u3

*D_NET *1 0.002
*CONN
*I *3:Y O *D BUFx2
*I *4:A I *D BUFx2
*CAP
1 *1:1 0.001
2 *1:1 *2:1 0.0005
3 *2:2 *1:2 0.0005
*RES
1 *3:Y *1:1 20
2 *1:1 *4:A 30
*END

*D_NET *2 0.003
*CONN
*I *4:Y O *D BUFx2
*I *5:A I *D BUFx2
*CAP
1 *2:1 0.003
*RES
1 *4:Y *5:A 40
*END
"""

ESTIMATE = HEADER.format(t="PS", c="FF", r="KOHM") + """
*D_NET a.b 1.5
*CONN
*I u1:Y O *D BUFx2
*I u2:A I *D BUFx2
*CAP
1 a.b:0 1.5
*RES
1 u1:Y u2:A 0.01
*END

*D_NET n2 2.5
*CONN
*I u4:Y O *D BUFx2
*I u3:A I *D BUFx2
*CAP
1 n2:0 2.5
*RES
1 u4:Y u3:A 0.02
*END
"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def blocks(text):
    found = {}
    for block in text.split("*D_NET ")[1:]:
        lines = block.strip().splitlines()
        found[lines[0].split()[0]] = lines
    return found


def test_merge_keeps_unchanged_and_estimates_changed(tmp_path):
    routed = write(tmp_path, "r.spef", ROUTED)
    estimate = write(tmp_path, "e.spef", ESTIMATE)
    out = str(tmp_path / "m.spef")
    assert spef_merge.merge(routed, estimate, out) == (1, 1)
    merged = blocks(open(out).read())
    # a.b keeps its extracted network, in fF and kOhm, escapes as extracted
    kept = merged["a\\.b"]
    assert kept[0] == "a\\.b 2"
    assert "1 a\\.b:1 1" in kept
    assert "2 a\\.b:1 0.5" in kept
    assert "3 a\\.b:2 0.5" in kept
    assert "1 u1:Y a\\.b:1 0.02" in kept
    # n2 changed its driver (u2 to u4), so it takes the estimate
    assert merged["n2"][0] == "n2 2.5"
    assert "1 u4:Y u3:A 0.02" in merged["n2"]


def test_net_without_end_fails(tmp_path):
    routed = write(tmp_path, "r.spef", ROUTED.replace("*END\n\n*D_NET *2", "\n*D_NET *2"))
    estimate = write(tmp_path, "e.spef", ESTIMATE)
    with pytest.raises(SystemExit):
        spef_merge.merge(routed, estimate, str(tmp_path / "m.spef"))


def test_missing_units_fail(tmp_path):
    routed = write(tmp_path, "r.spef", ROUTED.replace("*C_UNIT 1 PF\n", ""))
    estimate = write(tmp_path, "e.spef", ESTIMATE)
    with pytest.raises(SystemExit):
        spef_merge.merge(routed, estimate, str(tmp_path / "m.spef"))
