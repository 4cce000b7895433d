# registers whose next state differs between two versions of the RTL
# Run as yosys -c. Each version is elaborated flat with the macros and the
# clock-gate cell as black boxes; signals of the same name are then paired
# and every pair is proved equal from its fan-in, with the other pairs
# taken as equal. The unproven pairs are what the change touched.

proc elaborate {files top name} {
  yosys read_liberty -lib {*}$::env(DIFF_BLACK_BOXES)
  yosys read_slang --ignore-assertions -top $top {*}$files
  yosys hierarchy -top $top
  yosys proc
  yosys memory
  yosys flatten
  yosys opt_clean
  yosys rename -top $name
  yosys design -stash $name
}

set top $::env(DESIGN)
elaborate $::env(DIFF_OLD_RTL) $top old
elaborate $::env(DIFF_NEW_RTL) $top new
yosys design -copy-from old -as old old
yosys design -copy-from new -as new new
yosys equiv_make old new equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys tee -o $::env(DIFF_REPORT) equiv_status
