import glob
import os
import shutil
import sys

# Copies the RTL and takes the skew values of the OVERRIDE registers out of the APB side's reset.
# They keep their random start values, and after apb_rst_n the values last written, while the
# override bits still reset, so only the read-back shows it. reset_random must refuse the copy.
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
LINE = "      reg_skew_value <= '0;\n"

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")):
    shutil.copy(path, folder)

target = os.path.join(folder, "tisc_apb_registers.sv")
with open(target) as file:
    text = file.read()
if text.count(LINE) != 1:
    raise SystemExit(f"the reset of reg_skew_value is not one line of {target}")
with open(target, "w") as file:
    file.write(text.replace(LINE, ""))
print(f"{target}: reg_skew_value has no reset")
