# HAND-OFF VIEWS
# Files that laypnr writes open with a line that names it and its build.
# The committed views must not name the tool, so that line is taken off the
# hand-off copies.
STRIP_TOOL_LINE = sed -i -e '1{/generated-by: laypnr /d}'
