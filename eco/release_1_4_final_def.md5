901f0f4551754f090298475e1f628af0  final.def of release 1.4 (R39 and R40, build commit 1b5218b, GRADE=150)
