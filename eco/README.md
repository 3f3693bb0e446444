# ECO and metal-change scripts of releases 1.1 and 1.2

This folder keeps the change patches, stages, checks and sign-off
configurations of the two changes made on a laid-out chip: CR-1, applied as
an ECO to the release 1.0 chip (release 1.1), and CR-2, applied in metal
only to the release 1.1 chip (release 1.2). Revision 3 folded both changes
into rtl/, constraints/, model/ and tb/, and every later release is a new
run of the whole flow, so the current layout needs none of these files.

Nothing here is part of the build or of CI: no make file includes these
files, and the paths inside them are the paths they had when they ran. They
run only at the commits of their releases, in a fresh clone with an empty
build folder, with the command of the release table in the top-level README:

| Release | Commit | Files of this folder in that commit's flow |
|---|---|---|
| 1.1 | 6b49af9 | cr1_*.patch, flow/eco.mk, flow/eco/, flow/eco_checks.mk, flow/eco_gds.mk, scripts/check_gds_layers.py, signoff/cbg_chip_eco.toml, gds_topmetal_change.py |
| 1.2 | 4394723 | all of the above, and cr2/, flow/base.mk, flow/eco2*.mk, flow/eco2/, scripts/base_digest.py, signoff/cbg_chip_eco2.toml, base_moved_cell.py, gds_base_layer_change.py |

Each file is an unchanged copy of the file at commit ee6f6bb, the last
commit that held it, at the path below:

| Path then | Path here |
|---|---|
| eco/ | eco/ |
| flow/, scripts/, signoff/ | eco/flow/, eco/scripts/, eco/signoff/ |
| tests/cases/ (the three ECO test inputs) | tests/cases/eco/ |

At ee6f6bb every file equals its copy at 4394723 (release 1.2). At 6b49af9
(release 1.1) the CR-2 files, flow/base.mk, scripts/base_digest.py and the two
base test inputs did not exist yet, and flow/eco/image.py differed in six
lines.

The locked limits of both changes stay in signoff/cbg_chip_eco.limits.toml
and signoff/cbg_chip_eco2.limits.toml.
