"""Check the Liberty functions that the cell model check assumes"""

import re
import sys

# Attributes as the cell model check expects them, by cell
EXPECTED = {
    "SDFHx1_ASAP7_75t_L": [
        'function : "IQN"',
        'clocked_on : "CLK"',
        'next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)"',
    ],
    "DLLx1_ASAP7_75t_L": [
        'function : "IQ"',
        'data_in : "D"',
        'enable : "!CLK"',
    ],
    "ICGx2_ASAP7_75t_L": [
        "clock_gating_integrated_cell : latch_posedge_precontrol",
        'state_function : "CLK & IQ"',
        'table : "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N "',
    ],
    "DFFASRHQNx1_ASAP7_75t_L": [
        'function : "IQN"',
        'clocked_on : "CLK"',
        'next_state : "!D"',
        'clear : "!SETN"',
        'preset : "!RESETN"',
        "clear_preset_var1 : L",
    ],
}


def cell_text(library, cell):
    start = library.find(f"cell ({cell})")
    if start < 0:
        return None
    end = library.find("\n  cell (", start + 1)
    text = library[start:end if end > 0 else len(library)]
    return " ".join(text.replace("\\\n", " ").replace(",\\", ", ").split())


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: liberty_functions.py <sequential Liberty file>")
    try:
        library = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"liberty: {error}")

    failed = 0
    for cell, attributes in EXPECTED.items():
        text = cell_text(library, cell)
        if text is None:
            print(f"liberty: {cell} not found")
            failed += 1
            continue
        for attribute in attributes:
            if " ".join(attribute.replace(",", ", ").split()) not in text:
                print(f"liberty: {cell} lacks {attribute}")
                failed += 1
        print(f"liberty: {cell} checked")
    print(f"liberty: {'PASS' if failed == 0 else 'FAIL'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
