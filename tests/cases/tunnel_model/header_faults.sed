s/^  HEADER_FAULTS: false;/  HEADER_FAULTS: true;/
