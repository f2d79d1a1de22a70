s/                up_grant <= 7'(8'(WINDOW) - held_sum);/                up_grant <= 7'(WINDOW);/
