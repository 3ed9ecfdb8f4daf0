#!/bin/sh
# usage: picture.sh DATABASE STEM, which writes STEM.png
set -e
export PICTURE_DB=$1 PICTURE_STEM=$2
openroad -exit -no_init flow/common/picture.tcl > "$PICTURE_STEM.picture.log" 2>&1
klayout -zz -r flow/common/picture.py >> "$PICTURE_STEM.picture.log" 2>&1
rm -f "$PICTURE_STEM.shapes"
