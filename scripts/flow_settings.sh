#!/usr/bin/env bash
# usage: scripts/flow_settings.sh CONFIG NAME...
# Prints NAME=VALUE for each setting as make reads the flow configuration
# CONFIG, with its includes and the environment, so that a configuration
# that includes flow/config.mk and changes some of it reads as the flow does.
# A setting that CONFIG leaves empty prints as NAME= .
set -uo pipefail
config=$(realpath -m "$1")
shift
[ -f "$config" ] || { echo "FAIL no flow configuration $config" >&2; exit 1; }

# A parent make's flags would reach this one through the environment.
unset MAKEFLAGS MFLAGS MAKELEVEL
printf '%s\n' 'include $(DESIGN_CONFIG)' \
    '$(foreach name,$(NAMES),$(info $(name)=$($(name))))' \
    'settings: ;' |
    make --no-print-directory -s -f - DESIGN_CONFIG="$config" NAMES="$*" settings
