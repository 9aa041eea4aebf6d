set ::so::libs [list "cells.lib"]
foreach lib $::so::libs { read_liberty $lib }
