s/^  ACCOUNT: false;/  ACCOUNT: true;/
s/^  RESTARTS: true;/  RESTARTS: false;/
